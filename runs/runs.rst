.. ============================================================================
.. runs.rst                     Table of implementation runs
.. ============================================================================

=====================
Implementation runs
=====================

Each run that decided something is listed in the table below, with its
record. Setup slack is at the slow corner with 5% OCV and 0.26 ns
uncertainty, hold at the fast corner. Area is the placed standard-cell area
without fill.

==========  ========  =========  ===========  ===========  ============  ========  =====  ===========  ====================
Run         Commit    Stage      WNS (ns)     TNS (ns)     Hold (ns)     Overflow  DRC    Area (um2)   Record
==========  ========  =========  ===========  ===========  ============  ========  =====  ===========  ====================
place-0     before    place      -1.34        not kept     not run       1,289     not    not kept     ``place-1.rst``
            c9a3c1e                                                                run
place-1     c9a3c1e   place      -0.708       -21.7        -0.60         0         not    989,233      ``place-1.rst``
            + fixes                                        (ideal                  run
                                                           clocks)
place-2     c6d9305   place      -0.83        -15.22       -0.63         not run   not    see record   ``place-2.rst``
                                                           (ideal                  run
                                                           clocks)
place-3     83e9a56   place      -1.08 flow,  -34.2 flow,  -0.32         not run   not    see record   ``place-3.rst``
                                 -0.416 own   -11.7 own    (ideal                  run
                                                           clocks)
place-4     dc47cf8   place      -0.057 own   -0.11 own    not run       not run   not    867,895      ``place-4.rst``
                                                                                   run    at sizing
full-1      b9907bb   routed,    -2.696       -185.8       -1.231 slow    0         520    1,106,984    ``full-1.rst``
                      GDS,                                 -0.869 fast             (DRC)
                      sign-off
cts-1       c9a3c1e   cts        -0.98        not kept     +0.05         not run   not    not kept     ``place-1.rst``
            + fixes                                                                run
cts-2       b1824a2   cts on     -0.18 own    -0.75 own    +0.09 own     not run   not    not kept     ``full-2.rst``
                      full-1's                             (slow)                  run
                      place
full-2      b5a144d   routed,    -4.977       -832.6       -3.609 slow    0         0      1,136,537    ``full-2.rst``
                      GDS,                                 -2.803 fast
                      sign-off
cts-3       full-2    cts        not          not          not           not run   not    not kept     ``full-2.rst``
            + delay   (trial)    measured     measured     measured                run
            chains
full-3      full-2    global     -3.95 at     -1,552 at    not run       stopped   not    not kept     ``full-2.rst``
            + fabric  route      GRT start    GRT start                            run
            chain     (stopped)
place-5     e05de84   place      -0.107 own   -0.32 own    not run       not run   not    858,924      ``place-5.rst``
                                                                                   run    at sizing
full-4      968f953   routed,    -1.565       -143.1       -0.097 fast    0         0      see record   ``full-4.rst``
                      GDS,                                                         (DRT)
                      part of
                      sign-off
full-5      25e845f   routed,    -1.958       -181.6       +0.005        0         0      1,118,180    ``full-5.rst``
                      GDS,                                 (sign-off)
                      sign-off
full-5e     351295f   repair     -0.432       -7.9         +0.034        0         0      1,118,764    ``full-5.rst``
            on        round,                                                                            sections 6
            full-5    GDS,                                                                              and 7
                      sign-off
full-6      20d0bd0   routed,    -0.428       -8.6         +0.028        0         0      1,126,269    ``full-6.rst``
                      repair
                      round,
                      GDS,
                      sign-off
full-6r     d1c2043   second     -0.094       -0.42        +0.031        0         0      1,126,650    ``full-6r.rst``
            on        repair
            full-6    round,
                      GDS,
                      sign-off
full-7      dab4eac   cts        -0.118 own   -0.81 own    +0.05 own     not run   not    not kept     ``full-7.rst``
full-7      055dc83   global     -0.01 flow   -0.01 flow   +0.05 flow    see       not    not kept     ``full-7.rst``
                      route                                              record    run
full-7      055dc83   repair     -1.334       see record   -0.015        0         0      not kept     ``full-7.rst``
                      round 1    round 1                   round 1                 (DRT)
                      (stopped   view
                      in round
                      2)
full-6r3    6979006   third      -0.033       -0.053       +0.032        0         0      see record   ``full-6r3.rst``
            on        repair     round        round        round                   (DRT)
            full-6r   round      view         view         view
full-6r3b   eaf9c56   third      +0.037       0            +0.030        0         0      1,127,020    ``full-6r3.rst``
            on        repair                                                                            (and the
            full-6r   round,                                                                            README)
                      GDS,
                      sign-off
                      (PASS at
                      52534ac)
full-8      84d51c0   global     -0.23 flow   -4.64 flow   +0.05 flow    0         not    not kept     ``full-8.rst``
            on        route                                                        run
            full-7's
            tree
full-8      84d51c0   routed     -1.028       -99.1        -0.013        0         0      not kept     ``full-8.rst``
                                 round 1      round 1      round 1                 (DRT)
                                 view         view         view
full-9      cb3b106   global     failed       not          not           not       not    not kept     ``full-9.rst``
                      route      (EST-0104,   read         read          read      run
                      (twice)    then SEGV)
full-9      221cb76   global     -0.23 flow   -4.64 flow   +0.05 flow    0         not    not kept     ``full-9.rst``
                      route                                                        run
                      (equal to
                      full-8's)
full-9      221cb76   routed     -1.028       -99.1        -0.013        0         0      not kept     ``full-9.rst``
                      (equal to  round 1      round 1      round 1                 (DRT)
                      full-8's)  view         view         view
full-9      221cb76   repair     -0.595       -3.29        +0.036        0         0      not kept     ``full-9.rst``
                      round 1    round 1      round 1      round 1                 (DRT)
                                 view         view         view
full-9      c17b502   repair     -0.333       -1.21        +0.017        0         0      not kept     ``full-9.rst``
                      round 2    round 2      round 2      round 2                 (DRT)
                                 view         view         view
full-9      a37a42b   long-net   -0.203       -0.45        +0.036        0         0      not kept     ``full-9.rst``
                      repair     stage        stage        stage                   (DRT)
                                 view         view         view
full-9      a37a42b   repair     +0.028       0            +0.021        0         0      not kept     ``full-9.rst``
                      round 3    round 3      round 3      round 3                 (DRT)
                                 view         view         view
full-9      a37a42b   GDS,       +0.028       0            +0.021        0         0      4,029,710    ``full-9.rst``
                      sign-off
                      (PASS)
full-9      cfe6734   release    +0.028       0            +0.021        0         0      4,029,710    ``full-9.rst``
                      run
                      (PASS,
                      release
                      1.0)
full-10     f813bde   place      -0.076 own   -0.23 own    not run       not run   not    865,318      ``full-10.rst``
                                                                                   run    at sizing
full-10     f813bde   cts        -0.01 flow   not kept     +0.05 flow    not run   not    not kept     ``full-10.rst``
                                                                                   run
full-10     f813bde   grt        -0.54 flow   -4.34 flow   +0.04 flow    0         not    5,306,580    ``full-10.rst``
                                                                                   run    um wire
full-10     f813bde   routed     not read     not read     not read      0         0      not read     ``full-10.rst``
                                                                                   (DRT)
full-10     6c50b5a   round 1    -0.686       -16.38       +0.028        0         0      not read     ``full-10.rst``
                                 round 1      round 1      round 1                 (DRT)
                                 view         view         view
full-10     6c50b5a   round 2    -0.190       -0.317       +0.027        0         0      not read     ``full-10.rst``
                                 round 2      round 2      round 2                 (DRT)
                                 view         view         view
full-10     1f25169   long-net   +0.005       0            +0.034        0         0      not read     ``full-10.rst``
                      repair     stage        stage        stage                   (DRT)
                                 view         view         view
full-10     1f25169   round 3    -0.033       -0.105       +0.033        0         0      not read     ``full-10.rst``
                                 round 3      round 3      round 3                 (DRT)
                                 view         view         view
full-10     1f25169   GDS,       -0.033       -0.105       +0.033        0         0      not read     ``full-10.rst``
                      sign-off
                      (FAIL:
                      slack,
                      load,
                      rtl)
full-10     edbbf3e   round 4    +0.056       0            +0.035        0         0      not read     ``full-10.rst``
                      (on a      round 4      round 4      round 4                 (DRT)
                      copy)      view         view         view
full-10     edbbf3e   GDS,       +0.056       0            +0.035        0         not    not read     ``full-10.rst``
                      sign-off                                                     run
                      in part
                      (23 of 23
                      passed)
full-11     7393a3b   place      -0.071 own   -0.32 own    not run       not run   not    856,627      ``full-11.rst``
                                                                                   run    at sizing
full-11     7393a3b   cts        -0.03 flow   not kept     +0.05 flow    not run   not    not kept     ``full-11.rst``
                                                                                   run
full-11     7393a3b   grt        not read     not read     not read      stopped   not    not read     ``full-11.rst``
                      (stopped:                                          by hook   run
                      clock
                      detour)
full-12     12733b9   place      -0.086 own   -0.27 own    not run       not run   not    865,124      ``full-12.rst``
                                                                                   run    at sizing
full-12     12733b9   cts        +0.02 flow   not kept     +0.05 flow    not run   not    not kept     ``full-12.rst``
                                                                                   run
full-12     12733b9   grt        -0.38 flow   -3.22 flow   +0.05 flow    0         not    5,236,927    ``full-12.rst``
                                                                                   run    um wire
full-12     12733b9   route      -1.234       -195.86      +0.013        0         0      not read     ``full-12.rst``
                      (DRT)      round 1      round 1      round 1                 (DRT)
                                 start        start        start
full-12     12733b9   round 1    -0.459       -7.159       +0.022        0         0      not read     ``full-12.rst``
                                                                                   (DRT)
full-12     12733b9   round 2    -0.709       -57.351      +0.033        0         0      not read     ``full-12.rst``
            +ddb5314                                                               (DRT)
full-12     12733b9   long nets  -0.352       -1.745       +0.029        0         0      not read     ``full-12.rst``
            +ddb5314             sign-off                                          (DRT)
                                 in part
full-13     33871ed   long nets  -0.109       -0.302       +0.032        0         0      not read     ``full-13.rst``
                                                                                   (DRT)
full-14     aed27b7   long nets  -0.104       -0.232       +0.033        0         0      not read     ``full-14.rst``
                                                                                   (DRT)
full-15a    f41c7bc   round 1    -1.496       not read     -0.038        0         0      not read     ``full-15.rst``
                      (stopped)  (routed)                                          (DRT)
full-15     3e3a30c   place      -0.177 own   -0.55 own    not run       not run   not    886,206      ``full-15.rst``
                                                                                   run    floorplan
full-15     3e3a30c   round 1    -0.379       not read     +0.031        0         0      not read     ``full-15.rst``
                      (routed)                                                     (DRT)
full-15     3e3a30c   round 2    -0.379       -1.621       +0.031        0         not    not read     ``full-15.rst``
                      (stopped)  sizing       sizing                               run
full-16     e8241dc   place      -0.081 own   -0.20 own    not run       not run   not    897,085      ``full-16.rst``
                                                                                   run    floorplan
full-16     e8241dc   grt        -0.45 flow   -8.82 flow   +0.05 flow    0         not    5,463,712    ``full-16.rst``
                                                                                   run    um wire
full-16     e8241dc   round 1    -0.339       -1.448       +0.028        0         0      not read     ``full-16.rst``
                                                                                   (DRT)
full-16     e8241dc   round 2    -0.451       -2.117       +0.034        0         0      not read     ``full-16.rst``
                                                                                   (DRT)
full-16     e8241dc   long nets  -0.257       -1.056       +0.030        0         0      not read     ``full-16.rst``
                                                                                   (DRT)
full-16     e8241dc   round 3    -0.300       -1.201       +0.033        0         0      not read     ``full-16.rst``
                                                                                   (DRT)
full-16     e8241dc   round 4    -0.264       -1.084       +0.039        0         0      not read     ``full-16.rst``
                                                                                   (DRT)
full-16     2285a70   detours    -0.173       -0.483       +0.034        0         0      not read     ``full-16.rst``
                      (first)                                                      (DRT)
full-16     2c4b1ba   detours,   -0.203       -0.525       +0.033        0         0      not read     ``full-16.rst``
                      GDS                                                          (DRT)
full-17     4bd7927   place      -0.031 own   -0.07 own    not run       not run   not    890,843      ``full-17.rst``
                                                                                   run    floorplan
full-17     4bd7927   grt        -0.37 flow   -2.78 flow   +0.04 flow    0         not    5,300,733    ``full-17.rst``
                                                                                   run    um wire
full-17     4bd7927   round 1    -0.183       -1.473       +0.029        0         0      not read     ``full-17.rst``
                                                                                   (DRT)
full-17     4bd7927   round 2    -0.118       -0.269       +0.035        0         0      not read     ``full-17.rst``
                                                                                   (DRT)
full-17     4bd7927   long nets  -0.018       -0.028       +0.026        0         0      not read     ``full-17.rst``
                                                                                   (DRT)
full-17     4bd7927   round 3    +0.077       0.000        +0.034        0         0      not read     ``full-17.rst``
                                                                                   (DRT)
full-17     5cacdae   round 4,   +0.077       0.000        +0.034        0         not    4,067,600    ``full-17.rst``
                      detours,   sign-off     sign-off     sign-off                run    um wire
                      GDS        timing
full-17     d9127da   sign-off   +0.077       0            +0.034        0         0      4,067,576    ``full-17.rst``
                      (whole)                                                             um wire
full-17     bd5e508   release    +0.077       0            +0.034        0         0      4,067,576    ``full-17.rst``
                                                                                          um wire
full-18     22f4a71   diodes     +0.123       0.000        +0.008        0         0      4,083,997    ``full-18.rst``
                                                                                   (DRT)  um wire
full-18     241022f   loads,     +0.079       0.000        +0.012        0         0      4,084,221    ``full-18.rst``
                      GDS                                                          (DRT)  um wire
full-18     241022f   sign-off   +0.079       0            +0.012        0         0      4.0842e6     ``full-18.rst``
                      (whole)                                                             um wire
==========  ========  =========  ===========  ===========  ============  ========  =====  ===========  ====================

The overflow of place-0 and place-1 is that of a global-route trial on the
placed database. The DRC count of full-1 is the kit deck's, through the
whole sign-off run; the router's own checker found no violation.
