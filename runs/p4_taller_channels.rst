P4: bank channels of 20 rows (failed)
=====================================

P3 left its overflow over the strips and in the channels, and a channel carries about 214
wires along its length where 60.48 um (16 rows) gives it room for about 170 at 60% of its
Metal3 and Metal5 tracks. This run gave every channel 20 rows (75.60 um), with the rest of
the flow as in P3.

The core is sized from the cell area at 56% utilization, so the taller stack took its
height from the bands: the north band went from 430.8 um to 396.8 um and the south band
from 370.3 um to 340.1 um, and the fenced engines' density rose by about a tenth. Global
placement stopped:

::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
    relative to minimum,and the HPWL has significantly worsened.

=================== ========== ==========
figure              P3         P4
=================== ========== ==========
channel height      60.48 um   75.60 um
stack height        778.88 um  839.36 um
north band          430.82 um  396.80 um
south band          370.34 um  340.10 um
utilization         0.560      0.561
stage reached       groute     global placement (diverged)
=================== ========== ==========

Taller channels at constant utilization starve the engines, so the channels stay at 16
rows. The wires along a channel have to be cut instead: P5 keeps the reference write bus
out of the channels' middles.
