=========================
Pebble-ULFE design review
=========================

The plan was reviewed by reading it against the requirements and working
concrete cases through it, twice. Each row gives a case that failed in the
plan as it then stood, its severity, what the plan does about it now, and the
testbench run or flow check that covers it. Rows R1 to R11 come from the first
review and S1 to S5 from the second. Rows T1 to T3 come from a third review,
of the pipelines added to close timing, by reading the RTL against this
specification cycle by cycle and by testbench runs with a monitor that counted
window latencies, bus accesses and NCO table reads. No failing case was found
in it, and the rows list the cases that were worked and what no testbench run
covers yet. Rows U1 to U11 come from a fourth review, of the rebuilt core
clock plan, made from the requirements and this specification alone, with
the nearest and farthest bin at SS and FF, a cloned gate's enable path and a
macro's clock pin worked through it. Its copy of the specification still
gave only the first estimate of the outline, which rows U1 and U2 come from.
Rows V1 to V5 are the five mutants that survived the sign-off's mutation
check of the frozen RTL. A testbench run added for it catches V1. ``make
mutant-proofs`` proves that V2 to V4 change no output of their unit, from any
state through a reset of the minimum length and after it. V5 changes D of
the correlator in windows that the tracker ignores, so its proof has two
steps: every output of the correlator but D is equal, and D is equal
wherever the CORDIC reads it for a window that the tracker keeps; then no
difference that D may carry reaches an output of the tracker. The target
also runs a mutant of each unit that does change an output, and fails
unless the proof finds it.

Rows W1 to W4 come from a review of the second clock gates added for power
in release 1.3, made from the requirements, this specification and the RTL
before and after the change, by working each gate's enable against every
load of the registers behind it and estimating each enable's timing from the
release 1.2 sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The ratio was ``r = 1 + S f``. An approaching user is compressed in
       time, so the input step per output instant is about ``1 - S f``. With
       the wrong sign the timing error grows at twice the uncorrected drift,
       about 0.2 samples per 10 ms frame at 350 km/h and 3.5 GHz.
     - ``r = 1 - S f``, with ``f`` the frequency that the NCO removes,
       positive for an approaching user.
     - ``doppler``
   * - R2
     - serious
     - The tracker bound was counted from the tracker and left out the
       derotation, the hop from the NCO and the normalization of ``D`` ahead
       of the CORDIC, which came to 25 cycles against 24.
     - The count starts when the last pilot sample leaves the resampler. The
       correlator sits beside the NCO, antennas 0 to 2 are multiplied early,
       ``D`` is normalized by its leading one and ``r`` is formed beside ``f``,
       for 21 cycles. An RTL assertion holds the bound.
     - ``pilot_step`` (all four users' windows end in consecutive instants and
       the pilot power steps by 40 dB), with the assertion
   * - R3
     - serious
     - The aligner compared four cycle offsets only. A converter that starts
       a word on a falling edge gives a training word rotated by one nibble at
       every offset, so the lane never locks.
     - Compare at all eight nibble offsets over 36 bits of history.
     - ``align`` (training word at each of the eight offsets, lock within nine
       words)
   * - R4
     - minor
     - A carry of 2 (``mu`` near 1, ``r`` just above 1) needs eight buffer
       reads in an instant that has four read slots.
     - Such an instant takes eight slots, which the spare capacity covers.
     - ``carry2``
   * - R5
     - serious
     - The lane chains start with falling-edge scan flip-flops, which keep
       their setup checks on D and SI. Lane data and lane scan inputs held to
       half the 10 ns shift period from the rising edge arrive exactly at the
       falling capture edge, which failed 24 endpoints per corner.
     - The lanes keep their functional budget in shift mode, and the lane
       chains' scan inputs are launched on the falling edge of the lane clock.
     - ``signoff run --early`` on the placed database, then setup in both
       modes at SS for the lane scan inputs and ``rx_data`` pins
   * - R6
     - serious
     - The macros alone draw about 3 W/mm2 in the north row. With the chip's
       feeds at discrete points, a grid sized for the logic drops about 5%
       over the row against the 2.5% limit.
     - The macro grid and the M8 and M9 straps over the row are sized for
       that density from the first floorplan, the specification states the
       feed model, and the drop is estimated before routing.
     - the power grid estimate on the floorplan, then signoff's ir check
   * - R7
     - minor
     - The filterbank was placed under the history macro at the west end,
       which leaves about 1,100 um2 for a unit of about 3,000 um2.
     - The history macro's pins face east, the lanes sit between about 0.08
       and 0.35 of the width, and ``pfb`` sits above them against the macro's
       pin side.
     - the placement density map after global placement, and the history
       read-modify-write path in the timing report
   * - R8
     - serious
     - A lane clock that starts 50 us after reset, or stops in traffic, never
       sees its synchronous reset. The lane keeps a random pointer and a stale
       lock, the core reads 13 words from an 8-word FIFO, and a lane reset
       written meanwhile never arrives.
     - A clock monitor per lane in ``core_clk`` (word toggle, dead after 32
       cycles). The lane reset request is a level held while core reset, the
       register bit or a dead clock holds, and released only after the lane
       has acknowledged it. A dead clock or a misplaced strobe clears lock.
     - ``lane_clock`` (``rx_fclk2`` started 50 us after reset from a random
       state, and stopped for 1 us in traffic and restarted at another word
       phase)
   * - R9
     - serious
     - A core reset during a read cleared the core's acknowledge after
       ``reg_clk`` had caught it, so ``reg_ack`` rose while the core was in
       reset. A short core reset with ``reg_req`` still high executed the
       access again, and the extra acknowledge completed the next request
       with stale data.
     - The core acts only on a rising edge of its synchronized request, and
       its edge detector resets to high. The core reset is synchronized into
       ``reg_clk``, and a waiting request is completed there as aborted (see
       S5).
     - ``reg_reset`` (``core_rst_n`` at its minimum length in every core cycle
       of a read and of a write)
   * - R10
     - serious
     - With ``m_axis_tready`` low for 10 us the buffers overflow. A write
       address taken from the sample count ran on through the dropped writes,
       and after recovery about 400 beats per user carried samples 256
       positions old.
     - One write pointer per user, advanced only by accepted instants, with
       the full decision at the antenna 0 block. A dropped instant is dropped
       whole and leaves a gap mark, which clears the resampler history, sets
       ``loss`` on the next beat and holds the tracker.
     - ``backpressure`` (``m_axis_tready`` low for 10 us, every beat checked
       against the model)
   * - R11
     - serious
     - Every flip-flop resets synchronously and every unit has a clock gate. A
       gate that is closed during reset (its enable powered up at 0, or the
       unit idle) leaves that unit's state random after reset.
     - The gate enable is the unit's functional enable or its synchronized
       reset, and the minimum reset length gives two edges at every gated
       flip-flop.
     - a four-state simulation with every clock-gate enable forced to 0
       before reset, in which no control output is unknown after it
       (planned)
   * - S1
     - serious
     - User 1 has windows every 2,000 instants, ``m_axis_tready`` stays low
       and 40 instants are dropped between two windows. No window spans the
       gap, so every later window of the frame opens 40 instants late, and the
       NCO has missed 40 phase steps. The loop turns the wrong angle into new
       ``f`` and ``r``.
     - A drop leaves a pending gap, marked at the next stored instant, and a
       frame start is never stored without its flag. An instant with ``loss``
       sets the tracker's hold and clears its previous correlation. Windows
       are ignored until a stored frame start, and the first window after it
       only stores ``C``. Every window end is reported to the resampler, so it
       never waits for an update that will not come.
     - ``backpressure``
   * - S2
     - serious
     - The host resets lane 2 in traffic, and the four lanes resume at the
       next frame strobe. The new instants were stored right behind the old
       ones without a mark, the filterbank history mixed the two times, the
       tracker paired correlations across the break, and a stop in mid-block
       could shift the branch order.
     - Leaving ``run`` drains the FIFOs, and the next start marks
       ``restart``. The filterbank then restarts ``m`` at 0, reads its history
       as zero, discards every partial block and sends ``gap``, which puts a
       gap mark in all four users' buffers. Rounds always complete, so no
       partial user instant is stored.
     - ``realign``
   * - S3
     - serious
     - Lane 0 leads by three words, and the start comes after lane 0's strobe
       word has been drained but before the strobes of lanes 1 to 3. Those
       lanes wait at their strobe and their FIFOs overflow, and at lane 0's
       next strobe the scheduler starts with beats that combine different
       instants.
     - Loss of lockstep also covers a FIFO that holds 6 or more words as seen
       from the core (in ``search`` and ``run``), the strobes of a round that
       differ, and a strobe at a sample index that is not a multiple of four.
       The scheduler then drains all four FIFOs and searches again.
     - ``align``
   * - S4
     - serious
     - ``rx_fclk1`` starts 1 us after core reset, so the core calls it dead
       and holds the lane reset. The synchronous reset then held the word
       toggle still, so the clock stayed dead and the reset stayed on, and the
       block was silent until the next core reset.
     - The word-rate divider and its toggle are reset only by the lane start
       reset from ``core_rst_n`` and run through the lane logic reset, so the
       monitor sees the clock and not the reset. A divider that missed its
       start reset counts from any state.
     - ``lane_clock``
   * - S5
     - serious
     - A core reset while a write to an indirect window's data register was
       waiting cleared the window address, and the request, presented again
       after the reset, wrote word 0 of a memory that has no reset. A core
       reset while ``reg_ack`` was high dropped it in mid-handshake, and the
       request was executed a second time.
     - A request that is waiting when the core reset arrives is completed
       with ``reg_ack`` and zero data, never presented again, and sets
       ``BRIDGE_STATUS.aborted``. Once ``reg_ack`` has risen it stays high
       until ``reg_req`` falls, through a core reset too.
     - ``reg_reset``
   * - T1
     - none found
     - NCO latency cut from 6 to 3 cycles by reading the sine table ahead.
       Cases worked: a tracker update or ``FREQ`` write after an instant's
       start (``f`` is copied into the instant's context at the start, and
       the tracker changes a user's words only while the user waits); a
       ``PHASE`` write in the step cycle or the one after; the first instant
       after a core reset; four users back to back at carry 1 and carry 2,
       where the new cos and sin are registered in the cycle in which the
       previous instant's antenna 3 Q is multiplied, with no cycle to spare;
       a ``SINE_DATA`` access next to a read ahead; an output stall.
     - none needed
     - ``workload``, ``pilot_step``, ``doppler``, ``backpressure``; a
       ``SINE_DATA`` access next to a read ahead occurs only in the two
       ``resets`` runs. A ``PHASE`` write inside a step is not covered.
   * - T2
     - none found
     - Tracker at exactly 24 of its 24 cycles. With the last pilot sample
       leaving the resampler at X, it reaches the tracker at X+3, the angle is
       ready at X+18, the user registers and ``window_done`` change at X+22
       and the user can start at X+24. Windows of different users that end in
       consecutive instants (8 cycles apart) share no stage, so two updates
       never meet at the user registers. The RTL assertion counts the same
       cycles for every window and stops a run at 23 when the limit is cut.
     - none needed
     - ``pilot_step``, ``doppler``, ``workload`` with the assertion (every
       window at 24). Their window ends are at least 28 cycles apart; the
       8-cycle spacing passed only in a variant of ``pilot_step`` with equal
       ``PILOT_OFFSET`` for all users, which is not in the testbench. The
       assertion takes the NCO and transfer delays as constants, and no check
       ties them to the RTL.
   * - T3
     - none found
     - Register bus slice at the tracker's input. Cases worked: a normal
       access (``bus_ready`` two cycles after ``bus_valid``, and the slice's
       copy of the request held off until ``bus_valid`` falls, so a write is
       taken once); back-to-back accesses, which the bridge spaces by at least
       four idle cycles; a read right after a write of the same register; a
       core reset, which clears ``csr``, the slice and the bridge's core side
       in the same cycle; unmapped addresses, which ``csr`` decodes from its
       own copy of the address.
     - none needed
     - ``reg_reset`` (read-back of tracker registers right after their
       writes). A core reset during a tracker access is not covered.
   * - U1
     - minor
     - The clock section's eight 63 um bins and 474 um of trunk fit a strip
       504 um wide, while the Outline section gave only the first estimate
       of 430 x 80 um, so one bin fell outside the block.
     - The Outline section gives the frozen outline (506.09 x 93.96 um), and
       the flow cuts the core into eight bins of its width.
     - floorplan report and ``cts: trunk of 16 buffers to 8 bins`` in the
       clock stage log of the third full pass
   * - U2
     - minor
     - With the first-estimate height of 80 um the trunk at y = 48.6 um ran
       through the macro row, with its repeaters on macros.
     - In the frozen outline the macro row starts at y = 49.15 um, so the
       trunk and its repeaters lie along the top of the logic band, with
       the wires on M6 and M7 above.
     - floorplan check and legal placement of the clock stage, third full
       pass
   * - U3
     - minor
     - The trunk delay of 145 ps at SS was spread evenly over 474 um, while
       the 63 and 32 um branches each pay a whole repeater (148 to 154 ps
       stage by stage).
     - The insertion is measured, not budgeted: 277.4 ps at SS on the clock
       stage database.
     - ``scripts/clock_report.tcl`` on the clock stage and the routed
       database
   * - U4
     - serious
     - Nothing bounded the skew. Leaves carry 1 to 20 flops, merged
       branches add up to 63 um of wire, second-level gates may drive more
       than the 30 fF over which gate and pad match, and taps differ in
       load.
     - The flow resizes every leaf buffer after legalization so that its
       flops arrive no later than the latest leaf, and the clock report
       judges the spread over every sink at both corners.
     - clock report, third full pass clock stage: 65.0 ps at SS and
       39.8 ps at FF; routed figures open
   * - U5
     - moderate
     - Every figure of the plan was for SS, while the limits apply at SS
       and FF, and wire and cell delays scale differently between them.
     - The clock report runs at both corners, and hold is repaired and
       judged at FF.
     - clock report at FF, third full pass (169.1 ps and 39.8 ps)
   * - U6
     - serious
     - A macro's clock pin is 40 to 47 um above the band on a leaf of its
       own, so its latency against the registers around it was not
       planned, and neither was the user buffer read path.
     - Macro clock pins count as sinks in the clock report's skew, and the
       read and write paths are timed by sign-off at SS and FF.
     - clock report (macros among the sinks); ``slack`` at sign-off, not
       yet run on this tree
   * - U7
     - minor
     - A cloned gate's clock arrives 75 to 105 ps before the registers'
       clock, which its enable path loses, and the shift budget of
       ``scan_en`` at the gates is about 100 ps smaller than the
       specification states.
     - The enables and test enables of the gates are timed as clock-gating
       checks at both corners.
     - clock stage of the third full pass: 6 gate enables miss setup, all
       from ``core_rst`` (the reset fan-out, open); sign-off ``slack``
   * - U8
     - moderate
     - The stream port registers were to sit in the bin of their centroid
       and also next to their pins in a 130 um window, which cannot both
       hold.
     - They sit together on leaves of their own near their centroid, and
       port skew is judged at the port registers.
     - sign-off ``clocks`` (port skew), not yet run on this tree
   * - U9
     - moderate
     - Output budgets count from the mean clock arrival at the port's
       flops, so the chip must advance the block's clock by its insertion,
       which only the integration notes can promise.
     - The integration notes give the insertion at each corner for the
       chip's clock balancing.
     - integration notes, Clocks section
   * - U10
     - none found
     - The Gray read pointer can change on consecutive core edges, 888.9 ps
       apart. The case fails only if the bits' skew exceeded that interval,
       and the crossing's maximum delay and the core skew keep it under
       about 150 ps.
     - none needed
     - ``sdc`` and ``crossings`` at sign-off
   * - U11
     - minor
     - A branch of fewer than five flops joins the next bin, but the last
       bin has none, a merged branch can stay under five, and the plan did
       not say that the synchronizers sit on ungated branches.
     - The flow moves every synchronizer's second stage onto its first
       stage's leaf, and a pair under different gates would be reported;
       none was in the third full pass.
     - clock stage log, third full pass (58 pairs, 11 moved, none apart)
   * - V1
     - minor
     - Bit 5 of the CORDIC's first-stage ``x`` for an angle between 135 and
       180 degrees (``first_x`` of quadrant 2 with ``y1 >= 0``) stuck at 0.
       It moves ``theta`` by a step in about one such window in twenty, and
       no run reached these angles, since every case keeps the angle between
       windows near 0.
     - A case whose pilots turn by 176 to 178 degrees between windows, on
       both sides of pi, with the loop closed.
     - ``wide_angle``, which fails on the mutant (three beats of user 3);
       ``make rtl-checks``
   * - V2
     - none found
     - ``lock_window`` of lane 2 keeps its value through the lane logic
       reset. It changes the FIFO entries that the reset loads, and nothing
       else until the next lock sets it.
     - none needed
     - ``make mutant-proofs``: ``lane_rx.lock_window_reset`` proves every
       lane output equal except FIFO entries written in the logic reset and
       not written since, and ``lane_drain`` that the scheduler never takes
       such an entry of lane 2 into a sample or a head strobe, with lane
       edges at least two core cycles apart.
   * - V3
     - none found
     - Bit 10 of ``history_valid`` of the filterbank set by the core reset.
     - none needed
     - ``make mutant-proofs``: ``sched_pfb.history_valid_reset``, the input
       scheduler and the filterbank together, since the first sample after a
       core reset is the scheduler's restart.
   * - V4
     - none found
     - Bit 1 of ``(pre <<< 14) + (pre <<< 13)`` in the filterbank's scaler
       stuck at 0. The bit is 0 for every ``pre``.
     - none needed
     - ``make mutant-proofs``: ``pfb.scale_high_bit1``
   * - V5
     - none found
     - ``stage_valid`` of the correlator keeps shifting through the core
       reset, so pilot samples that the reset finds in the stages still write
       their accumulators. Only a window that did not start at pilot index 0
       reads such an accumulator before writing it, and its D then differs,
       but the tracker ignores that window. A trial run outside the
       testbench, with a core reset of the minimum length while the
       correlator held pilot samples, left every beat as the model's.
     - none needed
     - ``make mutant-proofs``: ``tracker_correlator.stage_valid_reset``
       proves that D is equal whenever the CORDIC reads it for a window that
       the tracker keeps, and that C is stored equal;
       ``tracker.stage_valid_reset`` proves that no difference of any other
       D, nor of what the reset leaves in the CORDIC, reaches an output of
       the tracker, its clock gate, the correlator's inputs or the pilot
       memory; ``farrow_wait`` proves the input rule from the resampler
       that this proof takes (no sample of a user between its window's
       last sample and ``window_done``).
   * - W1
     - serious
     - A first form of the change put the tracker's pilot registers and tags
       behind a gate whose enable held the fetch and move decision. That
       decision comes from the NCO's output registers across the strip and
       reached ``u_tracker.u_pilot.tag[1][3]`` with 11.6 ps of setup slack
       at SS in release 1.2. A second gate's clock input runs 40 to 65 ps
       ahead of its flops' clock pins, so the enable would have missed by
       20 to 50 ps before repair, and a late enable in the cycle of a move
       leaves ``expected`` on the previous pilot, so C, theta and the update
       of that window are wrong.
     - The tags, ``expected`` and ``other`` stay on the tracker's gate. Only
       pilot 0 (``first``) has a gate of its own, whose loads (a read or a
       window write of index 0) the fetch decision does not reach.
     - Sign-off ``slack`` of candidate A's sign-off run (802166e): setup
       +5.76 ps at SS, hold +5.36 ps at FF.
   * - W2
     - moderate
     - The same first form gave each of the NCO's four phases and the user
       buffers' drop counters a gate whose enable decodes ``bus_addr``
       straight from the csr at the west end (47.2 and 38.5 ps of slack at
       ``u_nco.phase[0][6]`` and ``u_ubuf.drop_count[2][5]`` in release
       1.2). With the 40 to 65 ps that a second gate loses this leaves +7 to
       -27 ps, and a late enable loses a ``PHASE`` write, a ``DROP_COUNT``
       clear or a drop from the count.
     - The phases and the drop counters stay on their units' gates. The
       resampler's settings gate (88.1 ps) and the tracker's user register
       gate (100.4 ps, decoded from its own bus slice) keep their margin.
     - Sign-off ``slack`` of candidate A's sign-off run (802166e): setup
       +5.76 ps at SS, hold +5.36 ps at FF.
   * - W3
     - minor
     - The specification said that only the stream port's slices and the
       resampler's history have two gates in a row, and that every gated flop
       sees its unit's reset through its gate's enable. The gates of the
       accumulators, the previous window's sums, pilot 0 and the event queues
       have no reset in their enables.
     - Clock gating now lists every second gate with its enable, and Reset
       lengths names the banks without a reset behind a gate without the
       reset.
     - reading
   * - W4
     - none found
     - Every load of every register behind a new gate was worked against
       its enable. The registers that loaded in every cycle before are read
       only after an enabled edge: the differential products at
       ``stage_last`` 4 and 5 and at the window end, each one cycle after
       ``stage_last`` 3 or 4, the CORDIC stages with their valid bits, and the
       loop's user chain, products and ``current_select`` under a gate that
       stays open from ``d_valid`` to ``result``. Windows of two users ending
       8 cycles apart, a frame or loss inside a window, a bus write to a user
       register in the cycle of a result (the write still wins), a core reset
       of two cycles, scan shift (every test enable on ``scan_en``) and the
       gate levels (no gate behind a second gate) were worked, none failing.
     - none needed
     - The bench (20 of 20 items). The testbench has no window ends closer
       than 28 cycles and no bus write in a result cycle (rows T1 and T2).
       ``make mutant-proofs`` proves the survivors on the gated RTL, which
       compares mutants with the gated RTL, not the gated RTL with release
       1.2's.
