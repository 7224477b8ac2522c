Turned context SRAM: trial route
================================

Before fixing the strip we routed one ``fakeram_256x128`` on its own, with a
shift chain of flip-flops driving every input pin and a chain of XOR gates
and flip-flops reading every output, all placed north of the macro. The
script is ``flow/top/sram_trial.tcl``, run by ``make sram-trial-top`` for a
quarter turn (R270, long side along the strip, pins facing north) and for the
upright fallback (MY, pins facing east into the rows). Both runs place the
macro so that its first pin sits on an M5 track and an M4 track, give it its
supply stripes from a macro grid, and finish with the router's own DRC.

Result
------

The turned macro cannot be reached cleanly. Every one of its 267 signal pins
is a 24 nm M4 square on the macro's edge, inside the macro's M4 obstruction.
M4 is horizontal, so turned the pins can only be reached by a V4 from M5,
and the via's M4 enclosure (84 nm along the edge) reaches past the pin into
the obstruction and within end-of-line distance of the turned M4 supply
pins, which stop 48 nm short of the edge. No access point avoids this, so
the router leaves one short per pin::

    violation type: Short
        srcs: net:read_data[0] inst:u_sram
        bbox = (8.0530, 17.8080) - (8.1370, 17.8320) on Layer M4
    violation type: Metal Spacing
        srcs: net:read_data[0] net:VSS
        bbox = (8.0530, 17.7840) - (8.1120, 17.8080) on Layer M4

The upright macro routes with no violation, its pins reached by M4 in their
own direction. Both supply nets are connected in both runs.

=========================  ============  ==========
figure                     turned R270   upright MY
=========================  ============  ==========
router violations          534           0
shorts into the macro      267           0
M4 spacing to supply pins  266           0
signal wire length (um)    1502          1518
=========================  ============  ==========

Decision
--------

The SRAMs stand upright in the strip, each with its pins facing east to its
column's loader. The strip grows from 43 um to 92 um, and the top's
utilization target of 52% is missed because of the SRAM's shape: the four
SRAMs and about 3,800 um2 of placed cells against a strip core of about
34,700 um2 give 27%. This is recorded as a miss with that cause.

Not checked
-----------

The trial used the router's rule checker only. KLayout's deck was not run on
the trial, and the supply stripes' via arrays were judged only by the
router's rules. A mirrored turn (MXR90) was not tried, because it puts the
same pins against the same obstruction.
