First placement at 1.125 GHz
============================

The first placement of the full design ran the flow through global
placement with timing at both corners, repair and legalization, at T = 6,
on the floorplan of 493.4 x 91.3 um (5.4:1, 53% starting utilization). The
figures below are from ``build/flow/reports/3_place.txt`` of that run.

============  ==========  ==============
clock         WNS (ps)    TNS (ps)
============  ==========  ==============
core_clk      -696.8      -1,293,765
rx_fclk0      76.9        0
rx_fclk1      79.2        0
rx_fclk2      68.0        0
rx_fclk3      32.1        0
reg_clk       5,308.9     0
============  ==========  ==============

The placed design holds 113,876 cells (15,039 um2), against 95,750 at
synthesis: port and repair buffers added the rest.

Worst path
----------

The worst core paths run from the user buffers' write pointers into the
resampler's phase registers, in one cycle::

    u_ubuf.write_pointer[0][10]/QN (SDFHx1)        91.6
    ... fill subtract, a ripple of AO21 cells      453.9
    ... readiness, round-robin choice             1006.3
    ... buffers across the band                   1282.7
    u_farrow.mu[2][7]                             slack -729.1

This is the start-cycle path that the resampler's author flagged: the fill
subtract, the 32-bit ``mu + r`` add, the round-robin choice and the request
registers in one cycle. The fix is to register each user's readiness and
carry a cycle ahead, so the start cycle only picks among registered bits.
The tracker's CORDIC stages and correlator multipliers and the NCO multiply
are the next paths by the author's own estimate (-240 to -620 ps before
placement). Each needs another pipeline stage, with the latency budget of
the tracker loop (22 of 24 cycles used) in mind.

What failed or went unchecked
-----------------------------

The placement audit failed on 48,449 supply pins of port and repair buffers
that were not on a supply net, because placement added cells after the grid's
global connection. The placement script now runs ``global_connect`` before
it saves the database. The layout picture, ``signoff run --early`` and the
density map were not yet read on this database. Hold at FF was not reported.
