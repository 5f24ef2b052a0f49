Repeatability of the flow
=========================

The flow of 8121676 (release 1.1), whose stages up to the routed database
are those of 6b1cb11 and 356ee40, was run again stage by stage on this
machine from the databases of the release 1.1 run (clean clone, every stage
built from an empty folder), and each result was compared by its SHA-256
digest. The runs went through the Makefile's own targets from the release
clone, each into a folder of its own, with the earlier stage's database
copied in.

===========================================  =======  ==========================  ===========
run                                          threads  result (first 8 digits)     time
===========================================  =======  ==========================  ===========
release 1.1, global route                    8        ``5_1_grt.odb`` 99d24662    release run
global route again, from its clock tree      8        ``5_1_grt.odb`` 99d24662    11 min
release 1.1, detailed route                  8        ``5_2_route.odb`` 99d3af6d  release run
detailed route again, from its global route  8        ``5_2_route.odb`` 99d3af6d  30 min
detailed route again, from its global route  4        ``5_2_route.odb`` 99d3af6d  55 min
===========================================  =======  ==========================  ===========

Each detailed route left 782,917 um of wire and 1,132,653 vias with no
violation, in 20 GB. The router gives the same database from the same input
at 8 and at 4 threads, so no setting of it is needed to make it repeat. The
two detailed routes from the same global route ran side by side, with the
machine loaded to about 12 threads.

The seventh pass and the release run
------------------------------------

The seventh pass's databases are kept in an older build folder
(``5_1_grt.odb`` 04211c4c, ``5_2_route.odb`` 435e93ea, 782,905 um and
1,132,904 vias). Both global-route databases were written out as DEF and as
guides and compared line by line. They differ in one net only,
``net21311``, which the repair after global routing adds behind the wire
buffer ``wire21312``: its three pins and its guides are stored in another
order. The connections and the guide boxes are the same, and so is every
report of the two stages. That order was the only difference in what
detailed routing read. The seventh pass's clock-tree database was
overwritten later, so whether the order came from that run or from the
machine it ran on cannot be told from what is kept. The one repeat of
global routing made here came out exactly.

Another machine
---------------

A clean clone of 6b1cb11 built on another machine of the same kind, from an
empty folder at 8 threads, has these stage outputs beside the release 1.1
run's (first 16 digits of SHA-256):

=================  ================  ================
file               other machine     release 1.1 run
=================  ================  ================
``1_synth.v``      6352a9d597e75e31  6352a9d597e75e31
``3_place.odb``    38c54bbbae826d67  af05613b5527922a
``4_cts.odb``      6c0de690335f5945  b7f1dc87bef55386
``5_1_grt.odb``    1b0ed94dfdcea3fa  99d2466204944d44
``5_2_route.odb``  ca133aefeab8a0c4  99d3af6da1bf5bcf
``6_final.odb``    84e6ab2487013fcc  3b21629ff496aee5
=================  ================  ================

The CI run of cec1ad4, whose flow up to placement is the same, gave the
release run's floorplan, grid, scan and placement databases byte for byte.
Placement is the first of the listed stages that differs on the other
machine. Its floorplan, grid and scan databases are not known, so a
difference there cannot be ruled out; their reports were not available
either.

What was not done
-----------------

Global routing was repeated once only, and placement was not repeated in
this round (the CI run and the release run are the two builds compared).
The cause of the other machine's placement was not looked into, since none
of its databases is here.
