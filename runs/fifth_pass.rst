Fifth pass: lane write-back from held registers
===============================================

The fourth pass's worst path ran in lane 1 from ``head`` through the per-tag distance
subtracts, the head-tag search, the region and cursor multiplexers and the 30-way entry decode
to ``wb_select`` (58 endpoints, -1.123 ns on a repeat of that pass), and on to
``wb_cursor_value``. Only the two cursor writes (``KEEP_SPLIT`` and ``CURSOR_WRITE``) use the
region under the head. Each follows a state in which the head cannot move and no fragment
arrives, so 1f690cc keeps the head's region, its tag cursor and the found flag in registers
loaded every cycle and forms those two writes from them. The ``held_write`` assertion compares
the registers with the tag search in every such write. The next user's read select is also
formed one-hot from the search, so it is no longer encoded and decoded again. No write or read
moves by a cycle: the locked bench gave ``segment_cycles`` 577 and ``spill_hop_cycles`` 1, as
before, with every run passing.

The pass ran ``make signoff STAGE_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8`` on a clean clone
of 1f690cc with an empty build folder, from 11:32. The build took 2 hours 4 minutes.

Stages
------

Figures are each stage's own report at the slow corner in ``func``.

==================  =====================  ==================  =====================  ==================
Stage               WNS, b7e0dc8 (ns)      TNS, b7e0dc8 (ns)   WNS, 1f690cc (ns)      TNS, 1f690cc (ns)
==================  =====================  ==================  =====================  ==================
placement repair    -0.902 (-5.074 before)  -219.6             -0.722 (-4.528 before)  -19.5
detailed placement  -0.424                 -42.2               -0.695                 -12.6
clock tree          -0.530                 -29.9               -0.917                 -17.8
global routing      -1.004                 -163.4              -1.339                 -91.3
sign-off, extracted -0.979                 -71.8               -0.986                 -32.3
==================  =====================  ==================  =====================  ==================

Endpoints that miss at sign-off went from 292 to 98, and TNS from -71.8 to -32.3 ns. The worst
path is now the allocator's chase, from the table's ``has_spare[1]`` to ``alloc_need[4]``
(-0.986 ns), which the RTL change does not touch. Worst-path WNS did not improve, because that
group was already at about -0.88 ns behind the lane path. Hold at the tree stage was +0.045 ns
fast and +0.029 ns slow.

The ECO's slew and load mending (392ebe9) ran in the pass for the first time. It buffered the
read enable of ``tile_buffer[1]`` and sized one write enable, and the sign-off's ``electrical``
item found nothing under its pending row, so that row is removed.

Sign-off items
--------------

At the time of this record, the sign-off run had reported these items and was still running
DRC and the items after it. ``slack`` was open, ``electrical`` failed only because its pending
row had nothing left to cover, and every other reported item passed (lock, design, size,
bench, structure, placement, antenna, grid, crossings, equiv, parasitics, corners, macros,
constrained, clocks, exceptions, sdc, coverage, gatesim, power, routing, ir, rtl, lvs,
mutants). DRC, goals, record, the views check, the reset check, the scan shift on the final
database, the floorplan check and the clock report were not seen to finish, so they are not
judged here.

Not done
--------

The plan's timing budget at detailed placement, the correlation of the tree's clock wire
estimate, a converging ECO with rounds, and the clock report on the final database were not
made. The allocator's chase, the lane's codeword loop and the tree's split of a lane across
its first branch remain as the next causes.
