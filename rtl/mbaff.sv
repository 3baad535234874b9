// Frame/field adaptive macroblock-pair decision unit.
module mbaff #(
  parameter int CANDIDATES = 12
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         ref_valid,
  input  logic [127:0] ref_data,
  output logic         ref_ready,
  input  logic         cur_valid,
  input  logic [63:0]  cur_data,
  output logic         cur_ready,
  output logic         dec_valid,
  output logic [63:0]  dec_data,
  input  logic         dec_ready,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int C = CANDIDATES;

  // PAIR AND SEGMENT CONTROL
  logic            search_start;
  logic [7:0]      pair_x;
  logic [5:0]      pair_y;
  logic            pair_first;
  logic            pair_row_end;
  logic            pair_last;
  logic            pair_field_order;
  logic [3:0]      pair_picture;
  logic            search_end;
  logic            dec_idle;
  logic [3:0]      read_swap;
  logic [3:0]      read_frame;
  logic [3:0]      read_field;
  logic [3:0][5:0] read_address_frame;
  logic [3:0][5:0] read_address_field;
  logic [1:0]      segment_rotate;
  logic            frame_segment_valid;
  logic            frame_segment_load;
  logic            frame_segment_last;
  logic            frame_segment_mb;
  logic [3:0]      frame_segment_dy;
  logic            field_segment_valid;
  logic            field_segment_load;
  logic            field_segment_park;
  logic            field_segment_last;
  logic            field_segment_mb;
  logic [3:0]      field_segment_dy;
  logic            field_segment_ref;

  // RESETS
  logic core_rst_n;
  logic ring_rst_sync_n;

  mbaff_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  mbaff_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync_n)
  );

  // Scan chains are stitched in the layout; the inputs have no load until then.
  assign scan_out = '0;

  // CONFIGURATION
  logic [7:0]  reg_lambda;
  logic [15:0] reg_bias;
  logic [7:0]  commit_width_m1;
  logic [5:0]  commit_height_m1;
  logic        commit_field_order;
  logic        reg_written;
  logic        cmd_picture_start;
  logic [5:0]  cmd_status_clear;
  logic        start_pending;
  logic [7:0]  ring_status;
  logic [7:0]  cfg_lambda;
  logic [15:0] cfg_bias;
  logic [7:0]  cfg_width_m1;
  logic [5:0]  cfg_height_m1;
  logic        cfg_field_order;
  logic        armed;
  logic        ev_input_starved;
  logic        ev_output_stall;
  logic        ev_picture_done;

  mbaff_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .ring_status        (ring_status),
    .start_pending      (start_pending),
    .reg_lambda         (reg_lambda),
    .reg_bias           (reg_bias),
    .commit_width_m1    (commit_width_m1),
    .commit_height_m1   (commit_height_m1),
    .commit_field_order (commit_field_order),
    .reg_written        (reg_written),
    .cmd_picture_start  (cmd_picture_start),
    .cmd_status_clear   (cmd_status_clear)
  );

  mbaff_config_sync u_config_sync (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .reg_lambda         (reg_lambda),
    .reg_bias           (reg_bias),
    .commit_width_m1    (commit_width_m1),
    .commit_height_m1   (commit_height_m1),
    .commit_field_order (commit_field_order),
    .reg_written        (reg_written),
    .cmd_picture_start  (cmd_picture_start),
    .cmd_status_clear   (cmd_status_clear),
    .start_pending      (start_pending),
    .ring_status        (ring_status),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .search_start       (search_start),
    .ev_picture_done    (ev_picture_done),
    .ev_output_stall    (ev_output_stall),
    .ev_input_starved   (ev_input_starved),
    .cfg_lambda         (cfg_lambda),
    .cfg_bias           (cfg_bias),
    .cfg_width_m1       (cfg_width_m1),
    .cfg_height_m1      (cfg_height_m1),
    .cfg_field_order    (cfg_field_order),
    .armed              (armed)
  );

  // REFILL
  logic [2:0][1:0]  ref_write_enable;
  logic [2:0][5:0]  ref_write_address;
  logic [2:0][63:0] ref_write_data;
  logic [1:0]       cur_write_enable;
  logic [5:0]       cur_write_address;
  logic [63:0]      cur_write_data;
  logic             ref_done;
  logic             cur_done;
  logic             cur_starved;
  logic             refill_open;
  logic [7:0]       refill_x;
  logic [1:0]       refill_x_mod3;
  logic [5:0]       refill_y;
  logic             refill_first;
  logic             refill_row_end;
  logic             refill_last;
  logic             refill_field_order;
  logic [3:0]       refill_picture;
  logic             refill_buffer;

  mbaff_ref_in u_ref_in (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_ready          (ref_ready),
    .armed              (armed),
    .refill_open        (refill_open),
    .search_start       (search_start),
    .cfg_width_m1       (cfg_width_m1),
    .cfg_height_m1      (cfg_height_m1),
    .cfg_field_order    (cfg_field_order),
    .cur_starved        (cur_starved),
    .write_enable       (ref_write_enable),
    .write_address      (ref_write_address),
    .write_data         (ref_write_data),
    .ref_done           (ref_done),
    .refill_x           (refill_x),
    .refill_x_mod3      (refill_x_mod3),
    .refill_y           (refill_y),
    .refill_first       (refill_first),
    .refill_row_end     (refill_row_end),
    .refill_last        (refill_last),
    .refill_field_order (refill_field_order),
    .refill_picture     (refill_picture),
    .refill_buffer      (refill_buffer),
    .ev_input_starved   (ev_input_starved)
  );

  mbaff_cur_in u_cur_in (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .cur_valid     (cur_valid),
    .cur_data      (cur_data),
    .cur_ready     (cur_ready),
    .armed         (armed),
    .refill_open   (refill_open),
    .search_start  (search_start),
    .refill_buffer (refill_buffer),
    .write_enable  (cur_write_enable),
    .write_address (cur_write_address),
    .write_data    (cur_write_data),
    .cur_done      (cur_done),
    .cur_starved   (cur_starved)
  );

  // SCHEDULE
  mbaff_scheduler u_scheduler (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .armed               (armed),
    .dec_idle            (dec_idle),
    .ref_done            (ref_done),
    .cur_done            (cur_done),
    .refill_x            (refill_x),
    .refill_x_mod3       (refill_x_mod3),
    .refill_y            (refill_y),
    .refill_first        (refill_first),
    .refill_row_end      (refill_row_end),
    .refill_last         (refill_last),
    .refill_field_order  (refill_field_order),
    .refill_picture      (refill_picture),
    .refill_buffer       (refill_buffer),
    .search_start        (search_start),
    .pair_x              (pair_x),
    .pair_y              (pair_y),
    .pair_first          (pair_first),
    .pair_row_end        (pair_row_end),
    .pair_last           (pair_last),
    .pair_field_order    (pair_field_order),
    .pair_picture        (pair_picture),
    .search_end          (search_end),
    .refill_open         (refill_open),
    .read_swap           (read_swap),
    .read_frame          (read_frame),
    .read_field          (read_field),
    .read_address_frame  (read_address_frame),
    .read_address_field  (read_address_field),
    .segment_rotate      (segment_rotate),
    .frame_segment_valid (frame_segment_valid),
    .frame_segment_load  (frame_segment_load),
    .frame_segment_last  (frame_segment_last),
    .frame_segment_mb    (frame_segment_mb),
    .frame_segment_dy    (frame_segment_dy),
    .field_segment_valid (field_segment_valid),
    .field_segment_load  (field_segment_load),
    .field_segment_park  (field_segment_park),
    .field_segment_last  (field_segment_last),
    .field_segment_mb    (field_segment_mb),
    .field_segment_dy    (field_segment_dy),
    .field_segment_ref   (field_segment_ref)
  );

  // BANK CHANNELS
  logic [3:0][63:0] frame_word;
  logic [3:0][63:0] field_word;

  mbaff_bank_channel #(.CHANNEL(0)) u_channel_0 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .read_swap          (read_swap[0]),
    .read_frame         (read_frame[0]),
    .read_field         (read_field[0]),
    .read_address_frame (read_address_frame[0]),
    .read_address_field (read_address_field[0]),
    .write_enable       (ref_write_enable[0]),
    .write_address      (ref_write_address[0]),
    .write_data         (ref_write_data[0]),
    .frame_word         (frame_word[0]),
    .field_word         (field_word[0])
  );

  mbaff_bank_channel #(.CHANNEL(1)) u_channel_1 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .read_swap          (read_swap[1]),
    .read_frame         (read_frame[1]),
    .read_field         (read_field[1]),
    .read_address_frame (read_address_frame[1]),
    .read_address_field (read_address_field[1]),
    .write_enable       (ref_write_enable[1]),
    .write_address      (ref_write_address[1]),
    .write_data         (ref_write_data[1]),
    .frame_word         (frame_word[1]),
    .field_word         (field_word[1])
  );

  mbaff_bank_channel #(.CHANNEL(2)) u_channel_2 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .read_swap          (read_swap[2]),
    .read_frame         (read_frame[2]),
    .read_field         (read_field[2]),
    .read_address_frame (read_address_frame[2]),
    .read_address_field (read_address_field[2]),
    .write_enable       (ref_write_enable[2]),
    .write_address      (ref_write_address[2]),
    .write_data         (ref_write_data[2]),
    .frame_word         (frame_word[2]),
    .field_word         (field_word[2])
  );

  mbaff_bank_channel #(.CHANNEL(3)) u_channel_3 (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .read_swap          (read_swap[3]),
    .read_frame         (read_frame[3]),
    .read_field         (read_field[3]),
    .read_address_frame (read_address_frame[3]),
    .read_address_field (read_address_field[3]),
    .write_enable       (cur_write_enable),
    .write_address      (cur_write_address),
    .write_data         (cur_write_data),
    .frame_word         (frame_word[3]),
    .field_word         (field_word[3])
  );

  // ENGINES
  logic             frame_open;
  logic             frame_open_mb;
  logic [3:0]       frame_open_dy;
  logic             frame_open_ref;
  logic             frame_close;
  logic             frame_close_mb;
  logic [3:0]       frame_close_dy;
  logic             frame_close_ref;
  logic [16*C-1:0]  frame_sad;
  logic             field_open;
  logic             field_open_mb;
  logic [3:0]       field_open_dy;
  logic             field_open_ref;
  logic             field_close;
  logic             field_close_mb;
  logic [3:0]       field_close_dy;
  logic             field_close_ref;
  logic [16*C-1:0]  field_sad;

  mbaff_sad_engine #(.CANDIDATES(C), .FIELD(1'b0)) u_frame_engine (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .segment_valid   (frame_segment_valid),
    .segment_rotate  (segment_rotate),
    .segment_load    (frame_segment_load),
    .segment_park    (1'b0),
    .segment_last    (frame_segment_last),
    .segment_mb      (frame_segment_mb),
    .segment_dy      (frame_segment_dy),
    .segment_ref     (1'b0),
    .cur_word        (frame_word[3]),
    .ref_word_0      (frame_word[0]),
    .ref_word_1      (frame_word[1]),
    .ref_word_2      (frame_word[2]),
    .group_open      (frame_open),
    .group_open_mb   (frame_open_mb),
    .group_open_dy   (frame_open_dy),
    .group_open_ref  (frame_open_ref),
    .group_close     (frame_close),
    .group_close_mb  (frame_close_mb),
    .group_close_dy  (frame_close_dy),
    .group_close_ref (frame_close_ref),
    .group_sad       (frame_sad)
  );

  mbaff_sad_engine #(.CANDIDATES(C), .FIELD(1'b1)) u_field_engine (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .segment_valid   (field_segment_valid),
    .segment_rotate  (segment_rotate),
    .segment_load    (field_segment_load),
    .segment_park    (field_segment_park),
    .segment_last    (field_segment_last),
    .segment_mb      (field_segment_mb),
    .segment_dy      (field_segment_dy),
    .segment_ref     (field_segment_ref),
    .cur_word        (field_word[3]),
    .ref_word_0      (field_word[0]),
    .ref_word_1      (field_word[1]),
    .ref_word_2      (field_word[2]),
    .group_open      (field_open),
    .group_open_mb   (field_open_mb),
    .group_open_dy   (field_open_dy),
    .group_open_ref  (field_open_ref),
    .group_close     (field_close),
    .group_close_mb  (field_close_mb),
    .group_close_dy  (field_close_dy),
    .group_close_ref (field_close_ref),
    .group_sad       (field_sad)
  );

  // PREDICTORS AND MOTION VECTOR COSTS
  logic        row_start;
  logic        left_mode;
  logic [6:0]  left_top_x;
  logic [5:0]  left_top_y;
  logic        left_top_ref;
  logic [6:0]  left_bottom_x;
  logic [5:0]  left_bottom_y;
  logic        left_bottom_ref;
  logic        left_write;
  logic [13:0] frame_predictor_x;
  logic [11:0] frame_predictor_y;
  logic [1:0]  frame_predictor_valid;
  logic [27:0] field_predictor_x;
  logic [23:0] field_predictor_y;
  logic [3:0]  field_predictor_valid;
  logic [13*C-1:0] frame_mv_cost;
  logic [13*C-1:0] field_mv_cost;
  logic [16:0] frame_top_cost;
  logic [3:0]  frame_top_dx;
  logic [3:0]  frame_top_dy;
  logic [16:0] frame_bottom_cost;
  logic [3:0]  frame_bottom_dx;
  logic [3:0]  frame_bottom_dy;
  logic [16:0] field_top_cost;
  logic [3:0]  field_top_dx;
  logic [3:0]  field_top_dy;
  logic        field_top_ref;
  logic [16:0] field_bottom_cost;
  logic [3:0]  field_bottom_dx;
  logic [3:0]  field_bottom_dy;
  logic        field_bottom_ref;

  mbaff_predictor u_predictor (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .search_start          (search_start),
    .pair_x                (pair_x),
    .pair_y                (pair_y),
    .pair_row_end          (pair_row_end),
    .row_start             (row_start),
    .left_mode             (left_mode),
    .left_top_x            (left_top_x),
    .left_top_y            (left_top_y),
    .left_top_ref          (left_top_ref),
    .left_bottom_x         (left_bottom_x),
    .left_bottom_y         (left_bottom_y),
    .left_bottom_ref       (left_bottom_ref),
    .left_write            (left_write),
    .frame_top_dx          (frame_top_dx),
    .frame_top_dy          (frame_top_dy),
    .frame_close           (frame_close),
    .frame_close_mb        (frame_close_mb),
    .frame_close_dy        (frame_close_dy),
    .field_close           (field_close),
    .field_close_mb        (field_close_mb),
    .frame_predictor_x     (frame_predictor_x),
    .frame_predictor_y     (frame_predictor_y),
    .frame_predictor_valid (frame_predictor_valid),
    .field_predictor_x     (field_predictor_x),
    .field_predictor_y     (field_predictor_y),
    .field_predictor_valid (field_predictor_valid)
  );

  mbaff_mv_cost #(.CANDIDATES(C), .FIELD(1'b0)) u_frame_cost (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .search_start    (search_start),
    .cfg_lambda      (cfg_lambda),
    .group_open      (frame_open),
    .group_open_mb   (frame_open_mb),
    .group_open_dy   (frame_open_dy),
    .group_open_ref  (frame_open_ref),
    .group_close     (frame_close),
    .group_close_mb  (frame_close_mb),
    .predictor_x     (frame_predictor_x),
    .predictor_y     (frame_predictor_y),
    .predictor_valid (frame_predictor_valid),
    .mv_cost         (frame_mv_cost)
  );

  mbaff_mv_cost #(.CANDIDATES(C), .FIELD(1'b1)) u_field_cost (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .search_start    (search_start),
    .cfg_lambda      (cfg_lambda),
    .group_open      (field_open),
    .group_open_mb   (field_open_mb),
    .group_open_dy   (field_open_dy),
    .group_open_ref  (field_open_ref),
    .group_close     (field_close),
    .group_close_mb  (field_close_mb),
    .predictor_x     (field_predictor_x),
    .predictor_y     (field_predictor_y),
    .predictor_valid (field_predictor_valid),
    .mv_cost         (field_mv_cost)
  );

  // SELECTION
  mbaff_best_select #(.CANDIDATES(C)) u_frame_select (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .search_start    (search_start),
    .group_close     (frame_close),
    .group_close_mb  (frame_close_mb),
    .group_close_dy  (frame_close_dy),
    .group_close_ref (frame_close_ref),
    .group_sad       (frame_sad),
    .mv_cost         (frame_mv_cost),
    .top_cost        (frame_top_cost),
    .top_dx          (frame_top_dx),
    .top_dy          (frame_top_dy),
    .top_ref         (),
    .bottom_cost     (frame_bottom_cost),
    .bottom_dx       (frame_bottom_dx),
    .bottom_dy       (frame_bottom_dy),
    .bottom_ref      ()
  );

  mbaff_best_select #(.CANDIDATES(C)) u_field_select (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .search_start    (search_start),
    .group_close     (field_close),
    .group_close_mb  (field_close_mb),
    .group_close_dy  (field_close_dy),
    .group_close_ref (field_close_ref),
    .group_sad       (field_sad),
    .mv_cost         (field_mv_cost),
    .top_cost        (field_top_cost),
    .top_dx          (field_top_dx),
    .top_dy          (field_top_dy),
    .top_ref         (field_top_ref),
    .bottom_cost     (field_bottom_cost),
    .bottom_dx       (field_bottom_dx),
    .bottom_dy       (field_bottom_dy),
    .bottom_ref      (field_bottom_ref)
  );

  // DECISION
  mbaff_decision u_decision (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .cfg_bias          (cfg_bias),
    .scan_en           (scan_en),
    .search_start      (search_start),
    .pair_x            (pair_x),
    .pair_y            (pair_y),
    .pair_first        (pair_first),
    .pair_last         (pair_last),
    .pair_field_order  (pair_field_order),
    .pair_picture      (pair_picture),
    .search_end        (search_end),
    .frame_top_cost    (frame_top_cost),
    .frame_top_dx      (frame_top_dx),
    .frame_top_dy      (frame_top_dy),
    .frame_bottom_cost (frame_bottom_cost),
    .frame_bottom_dx   (frame_bottom_dx),
    .frame_bottom_dy   (frame_bottom_dy),
    .field_top_cost    (field_top_cost),
    .field_top_dx      (field_top_dx),
    .field_top_dy      (field_top_dy),
    .field_top_ref     (field_top_ref),
    .field_bottom_cost (field_bottom_cost),
    .field_bottom_dx   (field_bottom_dx),
    .field_bottom_dy   (field_bottom_dy),
    .field_bottom_ref  (field_bottom_ref),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data),
    .dec_ready         (dec_ready),
    .dec_idle          (dec_idle),
    .ev_output_stall   (ev_output_stall),
    .ev_picture_done   (ev_picture_done),
    .row_start         (row_start),
    .left_mode         (left_mode),
    .left_top_x        (left_top_x),
    .left_top_y        (left_top_y),
    .left_top_ref      (left_top_ref),
    .left_bottom_x     (left_bottom_x),
    .left_bottom_y     (left_bottom_y),
    .left_bottom_ref   (left_bottom_ref),
    .left_write        (left_write)
  );

endmodule
