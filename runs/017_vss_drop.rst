Drop on VSS with the corrected feed points
==========================================

Run 015 could not analyse VSS, because a feed point lay on a piece of strap that the macro grid change had
cut. This run repeated ``signoff run --only power,ir`` on a build of commit f208ae5 in another folder, whose
stage figures equal run 015's, with the feed points of commit ae037c0::

    FAIL  ir           0 of 2 items passed, 976 s
            fail drop/VDD: 33.221 % (at most 3), 233 mV at clkbuf_leaf_49_clk (99.306, 11.07)
            fail drop/VSS: 33.966 % (at most 3), 238 mV at clkbuf_leaf_49_clk (99.306, 10.8)
            note: static, with ideal supplies: VDD at the 75 points of power.sources; VSS at the 66 points

Both rails are worst in the gap between the south bank pairs, which no bump column covers (run 014 gives the
cause). The power figure, 153.6 mW at TT, equals run 015's. Only power and ir were run.
