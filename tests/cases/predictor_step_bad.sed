# The predictor passes on every step but the unused code 7, so its frame top valid bit rises early.
s/step\[2\] && step != 3'd7/1'b1 \&\& step != 3'd7/
