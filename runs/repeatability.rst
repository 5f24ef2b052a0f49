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
machine loaded to about 12 threads. Every stage that was repeated on this
machine gave the same design from the same inputs.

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
detailed routing read, and the two detailed routes came out 12 um and 251
vias apart, which moved the sign-off figures. The seventh pass's clock-tree database was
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

Two placement files on this machine
-----------------------------------

After release 1.2, two clean builds on this machine from the same
synthesis netlist gave two ``3_place.odb`` files: the release run of
9115bab got af05613b, as release 1.1 and the CI run of cec1ad4 did, and a
release-style run of 6c44178 ("run B" below) got 38c54bbb, as the other
machine did. Both had the same ``1_synth.v``, ``2_1_floorplan.odb``
(1e7ba2fd) and ``2_2_pdn.odb`` (4935d918), and the same placement script.
Run B's flow differs from the release's in the tap balance's allowance at
global routing (0.3 ps against 1.0 ps) and the ECO's setup margin (5 ps
against 6.5 ps).

``scripts/odb_content.tcl`` writes out what a database holds: every
instance with its id, master, location, orientation, status and pin ids;
every net with its id, type, pins in their stored order and global-route
guides; the ports, layers, vias and library cells. Its dumps compare as
follows:

=================================================  ===================  ======
databases                                          files                dumps
=================================================  ===================  ======
``3_place.odb``, release run and run B             2,361 bytes apart    equal
``4_cts.odb``, release run and run B               differ               equal
``5_1_grt.odb``, release run and run B             differ               3,755
                                                                        lines
                                                                        apart
``5_1_grt.odb``, release run and run B's clock     differ               equal
tree routed again with the release's flow
=================================================  ===================  ======

The two placements are one design: every instance sits in the same place
with the same master and id, and every net has the same pins in the same
order. The bytes that differ are internal data that the database's
interface does not show, and reading the file and writing it again keeps
them. What writes them differently was not found.

The global-route stage of the release's flow (``flow/global_route.tcl``, 8
threads) was run twice from each run's clock-tree database, each time in a
folder of its own holding a copy of that run's results up to the clock tree
and its ``lib`` folder, with the Makefile's environment (the second time
through ``make stage-again FLOW_DIR=<folder> STAGE=global_route``):

=========================  ===============================  ======================
clock-tree database of     ``5_1_grt.odb``, both runs       setup repair found
=========================  ===============================  ======================
release 1.2 run            11c65018, the run's own          794 violating endpoints
run B                      81a41053                         794 violating endpoints
=========================  ===============================  ======================

Each repeated itself byte for byte, and from run B's clock tree the
release's flow gives the release's global route as the dumps see it. Run B
itself, with its 0.3 ps allowance, had found 804 violating endpoints there.
So its other layout (taps 6.36 ps apart at SS before the routed repair
against 4.54 ps, insertion 330.3 ps against 325.1 ps) comes from its flow,
not from its placement file.

What was not done
-----------------

Placement was not run again; the placements compared are those of the
clean builds. What makes the placement stage write its file one way or the
other was not found. The other machine's placement file has run B's digest,
so it is byte for byte run B's file and holds the same design as the
release's; its later databases came from the flow of 6b1cb11, whose clock
tree stage differs from these runs', and were not compared.

Sign-off margins of the routed repair
-------------------------------------

Over the three known clean builds of the flow of releases 1.0 and 1.1,
sign-off read setup at SS of +5.00, +5.39 and +5.90 ps and hold at FF of
+4.46, +3.45 and +3.59 ps, a spread of about 1 ps each. The routed repair
keeps 5 ps of margin on both. Setup ended at or above it every time, but
hold never did.

That repair timed the block with SS and FF loaded in one session and read
the constraints before the routed parasitics. The port budgets count from
the clock pin nearest the mean arrival, which the constraints pick from
what is loaded when they are read. The repair therefore took
``u_nco.cosine_partial[16]`` as reference where sign-off, one corner at a
time and with the parasitics first, takes ``u_pfb.block_q[20]``. On the
release 1.1 database the worst hold at FF is then 5.10 ps in the repair's
session (on a shift path of the resampler) and 3.59 ps in sign-off's (from
``m_axis_tready`` into ``u_axis_out.beat_credit``). A session of the flow
that loads the database as sign-off does reads the same 3.59 ps. The
repair's own hold moves also ran out in that run: its last pass left five
endpoints under the margin with no swap that kept setup, and only the
slowed launch leaves took them over it. Two changes would reach the
margin: reading the constraints after the parasitics, corner by corner as
sign-off does, and a hold repair that can insert delay cells with an
incremental route.

Release 1.2 made the first. Its routed repair and its global-route repair
read the constraints again after the parasitics, and the routed repair
keeps 6.5 ps of setup margin. In the release 1.2 run the repair read +6.5
and +5.0 ps in its own session and sign-off +6.53 and +5.02 ps.
