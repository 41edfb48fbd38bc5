Clock tree with the macros clocked ahead
========================================

This run built the first clock tree on the placement of run 011 (commit eda1a45) and repaired setup and hold
with the slow and fast corners loaded. The tree is built for the registers alone. The SRAM clock pins are taken
off the clock net first and each macro is then hung on a buffer of its own, joined to the tree net whose
arrival is closest to 60 ps before the mean arrival at the macro's input registers, so that skew covers most of
the macros' 50 ps input hold (plan, Hold at the macro inputs).

The first tries showed why. With the macros left as sinks of the tree builder they were clocked within a few
ps of their input registers, and 3,198 macro input pins missed hold, which took 7,754 hold buffers. Hanging a
macro pin straight on a leaf net slowed that leaf by 150 ps (25 fF of clock pin) and left hold at -150 ps.

===============================  =========  =========  =========
figure                           run0       run3       run4
===============================  =========  =========  =========
macros                           tree sinks own buffer own buffer
macro lead at SS (ps)            -17 to +4  25         41 to 85
setup at SS (ps)                 +2.5       +9.2       +4.1
hold at SS / FF (ps)             met        met        +19.6 / +10.0
hold buffers                     7,754      6,779      4,812
port registers from mean (ps)                          +15.9 SS, +18.4 FF
===============================  =========  =========  =========

Run 4 gives insertion delays of 288 / 328 / 376 ps (min / mean / max) at SS and 174 / 200 / 237 ps at FF, and
36 ps of skew between midpoint arrivals. Of its hold buffers, 2,690 went to scan inputs and 1,020 to paths from
input ports, because both start with a hold requirement of the full 8 ps uncertainty plus the 10 ps margin.
The plan budgets two hold buffers a macro input pin (6,812), and run 4 stays under that in all.

Not checked here: sign-off cannot judge a tree before routing ("extraction found no routed net"), so these
figures come from placement estimates. The macro figures rest on typical-only views and are estimates.
