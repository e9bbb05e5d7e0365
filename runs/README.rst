==========================================
Naseberry-LIQ runs
==========================================

Each run that decided something has a record beside this table. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup
uncertainty, with ideal clocks before the clock tree, in ``func`` mode
from run 03 on. Slack and hold are after global placement up to run 15,
and on global-route parasitics from run 16 on; the tree stages' figures
are in the records. Overflow is that of global routing (GP: a trial on the
placed database; probe: a global route without repair in an analysis
session, on the placed database for run 25's placement ``e`` and on the
tree database for runs 26 and 28, with the slack of runs 25 and 28 on
that probe's route parasitics, ideal clocks for run 25; run 28 is an RTL
trial, not the frozen RTL), and DRC counts are blank until detailed
routing; the slack and hold of runs 29 to 31 are sign-off's on their
final databases (extracted, the worst corner's hold in both modes), their
overflow that of run 29's global routing and their DRC the detailed
router's own count (runs 30 and 31 are run 29's routed database through
the ECO stage, routed again in full; run 32's slack and hold are the ECO
stage's own after its routing, run 33's sign-off's on run 31's routed
database through the hold trim; run 34's, the repaired RTL, and
run 35's, run 34's ECO result through the hold trim with its port pass,
are sign-off's on their final databases; run 36's, a clean rebuild of the mended flow, are its global routing's own after repair; run 37's, a clean checkout with repair margins and no re-route, and run 38's, the same flow in one invocation of a clean checkout, are the trim's own in sign-off's order on the routed database); run 20's is the detailed router's own count after its
fourteenth pass, where it was stopped ("detailed, cut"). The layout pictures are written by
``flow/picture.tcl`` (``make picture``) and reduced to 480 pixels wide.

.. table:: Runs

   =====  ==========  ==============  ==========  ==============  ==========  ============  =====  ====================
   Run    RANGES      Stage reached   WNS (ps)    TNS (ns)        Hold (ps)   Overflow      DRC    Area (um2)
   =====  ==========  ==============  ==========  ==============  ==========  ============  =====  ====================
   01     32          global place    -407.3      -4,738          -8.5 (FF)                        27,414 (synthesis)
   02     16          synthesis                                                                    25,296 (synthesis)
   03     16          global place    -207.1      -194.6          -8.4 (FF)                        25,296 (synthesis)
   04     16          clock tree      -147.8      -107.6          -10.1 (FF)  not cleared          25,821 (synthesis)
   05     16          global place    -132.2      -81.9           -8.6 (FF)                        25,648 (synthesis)
   06     16          global place    -154.1      -32.2           -9.9 (FF)                        27,174 (synthesis)
   07     16          clock tree      -198.2      -103.7          -9.2 (FF)   1,334 (GP)           25,648 (synthesis)
   08     16          global place    -6.9        -0.3            -10.2 (FF)                       26,249 (synthesis)
   09     16          global route    -21.3       -0.8            -10.2 (FF)  23 (pass 20)         26,249 (synthesis)
   10     16          GDS             -21.3       -0.8            -10.2 (FF)  38                6      26,249 (synthesis)
   11     16          GDS, sign-off   -92.7       -3.8            -10.1 (FF)  40                0      26,249 (synthesis)
   12     16          ECO, stopped                                                                 26,249 (synthesis)
   13     16          RC probe                                                                     26,249 (synthesis)
   14     16          clock tree      -64.9                       +1.5 (FF)                        26,249 (synthesis)
   15     16          IR probe                                                                     26,249 (synthesis)
   16     16          global route    -521.7      -371            -121.4      34,415               24,311 (floorplan)
   17     16          global route    -316.1      -508            -121.0      12,815               24,311 (floorplan)
   18     16          global route    -295.5      -84             -96.5       50,451               24,311 (floorplan)
   19     16          global route    -487.0      -299            -68.2       1,801                24,311 (floorplan)
   20     16          detailed, cut   -228.9      -32.2           -59.8       812           5,045  24,311 (floorplan)
   21     16          clock tree                                                                   24,311 (floorplan)
   22     16          global route                                            1,521                24,311 (floorplan)
   23     16          global route    -125.7      -20.0           -57.8       409                  24,311 (floorplan)
   24     16          clock tree                                                                   24,311 (floorplan)
   25     16          place, probed   -167.1      -401.7                      88 (probe)           24,311 (floorplan)
   26     16          clock tree                                              594 (probe)          24,311 (floorplan)
   27     16          global route    -171.5      -16.0           -112.8      558                  24,311 (floorplan)
   28     16          tree, probed    -69.0       -0.7            -31.8       0 (probe)            24,396 (floorplan)
   29     16          GDS, sign-off   +19.3       0.0             -14.1 (SS)  0             0      24,396 (floorplan)
   30     16          GDS, timing     +9.1        0.0             -2.9 (FF)   0             0      24,396 (floorplan)
   31     16          GDS, sign-off   +24.8       0.0             -0.6 (FF)   0             0      24,396 (floorplan)
   32     16          ECO, stopped    -24.9       -0.1            -4.4 (FF)   0             0      24,396 (floorplan)
   33     16          GDS, sign-off   +24.8       0.0             +2.6 (FF)   0             0      24,396 (floorplan)
   34     16          GDS, sign-off   +9.8        0.0             +3.0 (FF)   0             0      24,490 (floorplan)
   35     16          GDS, sign-off   +10.2       0.0             +3.0 (FF)   0             0      24,490 (floorplan)
   36     16          detailed route  +1.2        0.0             +5.0        0             0      24,490 (floorplan)
   37     16          trim            +11.8       0.0             +4.9 (FF)   0             0      24,490 (floorplan)
   38     16          trim            +7.0        0.0             +5.1 (FF)   0             0      24,490 (floorplan)
   =====  ==========  ==============  ==========  ==============  ==========  ============  =====  ====================
