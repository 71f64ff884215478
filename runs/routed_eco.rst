Routed-database ECO
===================

``flow/eco.tcl`` (``make eco``) repairs slew, load and setup on the extracted wires of the routed
database and routes the touched nets again. It is not in the chain to ``finish``, because it does
not yet run through. Both runs below were made on a copy of the routed database of the first full
pass (flow of 6a67750, ``droute.odb``), at 4 threads.

First run
---------

The script extracted the wires (setup -2.118 ns, TNS -1,225.5 ns, hold -0.065 ns, 6 slew
violators at the slow corner), resized and buffered, dropped the wires of 4,621 nets on new,
moved or resized cells, and stopped in detailed routing::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(46.56, 592.62) end=(48, 637.35), layer Metal2 on net net647
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(325.44, 113.53) end=(326.88, 70.98), layer Metal2 on net net791
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1224, 0.42) end=(1224.48, 0.84), layer Metal4 on net fs_data[31]

Replaying the edits showed that none of the 34 nets named had been edited. Each is a hookup to
an SRAM pin or a port, stored as an L of a segment with an extended end and a short jog, and the
router joined their far ends. 1,774 nets of the database have such ends. Replaying also showed
a second fault: 783 nets whose pins changed hands through pin swapping kept their old wires,
since only new, moved or resized cells were looked for.

Changes and second run
----------------------

The script now compares every net's pins, cells and places before and after the edits and drops
the wire of every net that changed (2,994 with unchanged cells locked during legalization), drops
every kept wire with an extended end, takes out fill first and puts it back after routing. No
DRT-1010 appeared, but the router's violation count reached 619,638 at 80% of its first pass
(the full route had 8,619 at that point), and the run was stopped after 1 hour 40 minutes. The
unedited database read in a new session routes without DRT-1010 and ``check_drc`` finds no
violation on it, so the cause of the growth is not known. Two ways remain untried: making the
edits inside the routing session before its database is written, and dropping every signal wire
while keeping the guides.

What is left
------------

No ECO figures exist after routing. The sign-off slack and electrical misses of each full pass
therefore come from the database as detailed routing left it.
