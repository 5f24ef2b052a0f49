Parasitics correlation
======================

Placement and the clock stage time the block with wires estimated from
placement, and until now they estimated every signal wire as M3 and every
clock wire as M5 (the clock stage), or with the platform's default figures
(placement and scan stitching). In the trunk pass, setup went from -12.2 ps
after placement to -224.7 ps at global route, so we compared those
estimates, net by net, with what the router built. Everything below comes
from the routed run of the second full pass (commit 56dddb4): its global
route database, its detailed route database and the flow's own extraction
of its final database (``extract_parasitics`` with the platform's rules).
Sign-off's own parasitics of that run were not kept. Its figures (setup
-88.2 ps at SS, hold -8.9 ps at FF) are the same as the flow's extraction
gives, to the tenth of a picosecond.

Layers the router used
----------------------

We summed the wire shapes of every routed net by layer in the detailed
route database and grouped the nets by the half perimeter of their pins.
The routed/Steiner column divides the routed length of the sampled nets by
the Steiner length that the placement estimate builds for them.

============  =======  ===========  ====  ====  ====  ====  ====  ====  ==============
nets          count    routed (mm)  M2    M3    M4    M5    M6    M7    routed/Steiner
============  =======  ===========  ====  ====  ====  ====  ====  ====  ==============
under 2 um    71,364   57.9         0.49  0.49  0.02  --    --    --    0.92
2 to 10 um    28,083   134.1        0.46  0.35  0.19  --    --    --    1.06
10 to 30 um   11,582   260.8        0.21  0.30  0.40  0.04  0.06  --    1.15
30 to 100 um  5,550    365.1        0.11  0.21  0.34  0.11  0.21  0.01  1.19
100 um up     744      109.1        0.06  0.10  0.32  0.12  0.38  0.01  1.25
all signals   117,323  926.9        0.21  0.26  0.32  0.07  0.14  0.01  1.22
clock nets    2,260    41.1         0.28  0.24  0.13  0.15  0.21  --    1.09
============  =======  ===========  ====  ====  ====  ====  ====  ====  ==============

Signals spend a third of their length on M4 and only a quarter on M3. Note
that the clock nets are not on M5 either. The global router keeps only the
upper clock nets on M5 to M7, and the leaf nets, which hold most of the
clock wire, route on M2 and M3 like signals.

Weighting the platform's layer resistance and capacitance by this usage
gives 28.5 ohm/um and 0.176 fF/um for signals (25.8 ohm/um and 0.177 fF/um
for nets of 10 um and more) and 29.4 ohm/um and 0.174 fF/um for clock nets,
per routed micron. The extraction agrees on capacitance (0.179 fF per routed
um on signals, 0.166 on clocks, whose upper nets have double spacing). Its
resistance is higher by about 10 ohm per via. The placement estimate,
however, counts Steiner length, and the router's wires are 15 to 25% longer
than that on every net above 10 um.

Net by net
----------

From each length class we took 60 signal nets and 30 clock nets at random
(131 clock nets in all, since only 11 are longer than 100 um) and compared
the three estimates with the extraction. The tables give the median ratio of
each estimate to the extraction, for total capacitance and for the wire's
Elmore delay from the driver to its farthest load (pin loads left out).
Ratios above 1 are pessimistic.

Signal nets:

============  ===========  =====  =====  ======  =========  =========  ==========
nets          extracted C  C, M3  C, GR  C, new  delay, M3  delay, GR  delay, new
============  ===========  =====  =====  ======  =========  =========  ==========
under 2 um    0.13 fF      1.01   2.21   1.28    1.42       2.60       0.91
2 to 10 um    0.81 fF      0.86   1.23   1.09    0.84       1.41       0.74
10 to 30 um   3.82 fF      0.82   1.06   1.04    0.93       1.19       0.91
30 to 100 um  10.09 fF     0.79   1.04   1.00    1.19       1.30       1.22
100 um up     23.33 fF     0.75   0.99   0.95    1.49       1.19       1.54
============  ===========  =====  =====  ======  =========  =========  ==========

Clock nets:

============  ===========  =====  =====  ======  =========  =========  ==========
nets          extracted C  C, M5  C, GR  C, new  delay, M5  delay, GR  delay, new
============  ===========  =====  =====  ======  =========  =========  ==========
under 2 um    0.06 fF      2.42   4.44   2.55    3.49       5.26       1.23
2 to 10 um    1.48 fF      0.93   1.29   1.12    0.99       1.82       0.77
10 to 30 um   2.99 fF      0.87   1.18   1.10    1.21       1.81       0.95
30 to 100 um  7.26 fF      0.94   1.08   1.01    1.40       1.45       1.36
100 um up     23.75 fF     0.92   1.08   1.14    1.55       1.04       1.68
============  ===========  =====  =====  ======  =========  =========  ==========

M3 and M5 are the present settings of the clock stage, GR is the global
route estimate, and new is the wire model chosen below. The M3 estimate puts
20 to 25% too little capacitance on every signal net above 2 um, and its
resistance is that of a layer that carries a quarter of the wire, so long
nets come out too slow and short ones too fast. The global route estimate
is close on signal nets above 10 um but doubles the short ones and puts
50 to 80% too much delay on clock wires, which is much of why it reads
setup 90 ps worse than the extraction. Within a class the spread stays
wide (the 10th and 90th percentiles of the Elmore ratio are about 0.6 and
2 for every estimate), since one figure per micron cannot know which
layer a net will get.

Wire model
----------

Capacitance is the usage-weighted 0.176 fF/um times the detour of the mid
length nets, 0.195 fF/um, which makes the median ratio 1.00 for nets of 30
to 100 um. Resistance is 30 ohm/um, the usage-weighted 25.8 ohm/um of nets
above 10 um with their detour. Summed over the sampled signal nets, the
driver-to-load resistance then comes to 1.03 times the extraction's, but
the median net above 30 um still has 1.2 to 1.5 times the extracted wire
delay. Most long nets run on M4 and M6, and a few detoured ones pull the
sum up. We kept 30 ohm/um, which the timing of the whole netlist below
confirms, and did not try a lower figure. For the clock wires we kept the measured
capacitance per Steiner micron (0.181 fF/um) and chose the resistance from
the clock arrivals: at 389 clock pins (every 40th register clock pin and
the 22 macros) we compared the placement estimate's arrival at SS with the
extraction's.

===========================  ==================  ================  ===============
clock wire, ohm/um           arrival error,      10th to 90th      latest arrival
                             median (ps)         percentile (ps)   (ps)
===========================  ==================  ================  ===============
M5 (19.3), present           -14.4               -38.3 to +14.0    712.2
22                           -10.9               -27.2 to +29.2    725.2
26                           -1.7                -14.0 to +46.0    746.1
32                           +14.5               +2.0 to +71.2     777.3
extraction                                                         721.1
===========================  ==================  ================  ===============

At 22 ohm/um the latest arrival and the macros' arrivals (median error
+2.0 ps) match, and hold at FF is within 2 ps of the extraction. Higher
values make the registers late and hold too pessimistic.

The stages that estimate from placement get these lines (placement and scan
stitching after loading, the clock stage in place of its M3 and M5
settings)::

    set_wire_rc -signal -resistance 0.030 -capacitance 0.195
    set_wire_rc -clock -resistance 0.022 -capacitance 0.181

Timing of the whole netlist
---------------------------

Each wire model timed the routed netlist of 56dddb4 (its global route
database, propagated clocks), core_clk, setup at SS and hold at FF:

=================================================  =========  =========  ========  ========
parasitics                                         setup WNS  setup TNS  hold WNS  hold TNS
=================================================  =========  =========  ========  ========
placement, platform figures (placement now)        -56.8      -6,354     -65.2     -27,986
placement, M3 and M5 (clock stage now)             -29.8      -1,866     -6.8      -24.3
placement, new model                               -51.4      -5,917     -10.9     -29.7
placement, signals 0.216 fF/um                     -82.7      -17,380    -2.6      -3.5
global routes                                      -178.5     -7,358     +4.4      0
extraction, platform rules                         -88.2      -5,974     -8.9      -341.0
=================================================  =========  =========  ========  ========

Slacks in ps. With the new model setup TNS and hold WNS agree with the
extraction. Setup WNS is still 37 ps better than the extraction: the worst
extracted path is a user buffer macro's read data, whose clock arrives
200 ps after that of the register that takes it, and a single figure per
micron does not reproduce that skew. A higher signal capacitance (0.216
fF/um, the usage figure times the detour of all nets) matched WNS but
tripled TNS, so placement would have repaired thousands of paths that
routing does not break. The platform figures put 51 ohm/um on clock wires,
which spoils hold (-65.2 ps), although placement itself runs with ideal
clocks.

What failed or went unchecked
-----------------------------

* The new model has not been through placement and the clock stage yet, so
  its effect on the trunk pass's -224.7 ps at global route is not measured.
* The comparison used the extraction of the final database, with fill, on
  the routed database without it. Fill cells carry only their rails, so the
  signal nets are the same.
* The Elmore figures leave out the pins' loads. The new model also leaves
  out the via resistance at the pins, which the M3 and M5 settings counted,
  so short nets read low on resistance.
