S0: first synthesis count
=========================

The plan asks for the number of candidates per engine (12 to 16) that brings the
synthesised design nearest 31,000 cells. We synthesised the full RTL with
``flow/synth.tcl`` at the slow corner, once as committed and once with ``CANDIDATES``
overridden to 16, and read the counts from ``reports/1_synth_cells.txt``. ``logic_cells``
leaves out buffers and ties, as signoff's figure of that name does.

The first count used a flat synthesis with ABC's buffering (about 44,000 to 55,000 buffers),
which the floorplan strips again. The script was then changed to map each unit on its own
without ABC's buffers, so that cells keep their unit's name for the fences (P1). Both
counts are below; the choice is the same under either.

=================== ============ ============ ============ ============
script              flat         flat         by unit      by unit
CANDIDATES          16           12           16           12
=================== ============ ============ ============ ============
logic cells         50,797       40,157       58,165       46,354
buffers             55,458       44,168       3,240        2,570
flops               5,910        5,048        5,974        5,112
=================== ============ ============ ============ ============

::

    CANDIDATES = 16 (by unit)             CANDIDATES = 12 (by unit, CI)
    cells             61410               cells             48929
    buffers            3240               buffers            2570
    logic_cells       58165               logic_cells       46354
    flops              5974               flops              5112

Every count lies well above the plan. The kit has no full-adder cell, so every adder bit of
the SAD trees costs five to seven gates, and the selection units hold more pipeline flops
than the plan counted. At 12 candidates the count is nearest 31,000, so the block is
built with ``CANDIDATES = 12`` (dx from -6 to +5). The specification's ceiling is 62,000
cells, and at 12 candidates the design stays below it.

Not checked here: an area-oriented ABC script, which would lower every column but not
change the order.
