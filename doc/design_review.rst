Design review
=============

The plan was reviewed against the requirements before design work started, by working
concrete cases through it and recomputing its budgets. Each fault found is listed with
the case that shows it, its severity, the fix and the test or run that covers it. A
row's status is *open* until that test exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A lane's watermark taken from a marker or from the newest queued single is not a
       lower bound: with ``offset[3] = -64``, lane 3's next single lands 44 units before
       an item already emitted, and lane 4's 105 overtakes lane 3's 103 still in the
       FIFO read pipeline.
     - serious
     - Markers travel in-band through the FIFO and conditioning and get the offset. The
       watermark is the head's key, else the last passed key. Order is total on
       ``(time, module)``.
     - ``formal/murphi/merge.m``; top-level test ``negative_offsets``
     - closed: model clean, top-level test passes (``runs/2026-12-21-top-testbench.md``)
   * - R2
     - Rejoin: a node has popped lane 1's single at 1,000 while the root emits 990, and
       lane 0 rejoins with 995. A lane with 3.5 us latency relocks and every head is
       older than the output, so it is dropped for good.
     - serious
     - The lane re-enters at its first marker and sends its items marked. The root
       drops a marked single that would leave behind the last key emitted and counts it
       as late, and the rejoin completes at the first marked item that leaves in order.
       A rejoining lane is compared and cut for lag like a live lane, so a lane that
       rejoins behind the output and stands still leaves with cause 2 instead of holding
       the tree; its cut drops the rejoin as late once a join marker at its head has left.
     - ``formal/murphi/merge.m``; top-level tests ``relock_slowest_lane`` and
       ``rejoin_frozen``
     - closed: top-level tests pass (``runs/2026-12-21-top-testbench.md``,
       ``runs/2026-12-22-signoff-2.md``); the merge model of the rejoin rule at the root
       is clean in all four scopes, the cuts of rejoining lanes in the fourth
       (``runs/2026-12-22-rejoin-cut-frames.md``)
   * - R3
     - 64 M/s with 4 M true pairs/s, tau 4 ns: the estimator counts true pairs inside
       the delayed interval and is 12% high.
     - serious
     - Count only a delayed interval with exactly one single, accepted. Count openers
       and openers with an empty delayed interval. Estimate is count x ratio.
     - ``tests/stats`` randoms checks (uncorrelated and mixed, tau 1 and 4 ns)
     - closed: met on the reference model; the RTL matches the model's counts in every
       top-level case (``runs/2026-12-21-top-testbench.md``)
   * - R4
     - tau = 128 units: the live window admits same-tick singles, the delayed interval
       ``(t_a, t_a + tau]`` does not, 0.39% low.
     - serious
     - Both paths use the ``(time, module)`` order and the same closed upper bound.
     - ``tests/stats`` randoms checks at tau 1 and 4 ns; ``tests/model`` window cases
     - closed: met on the reference model; the RTL matches the model's counts in every
       top-level case (``runs/2026-12-21-top-testbench.md``)
   * - R5
     - An increment of an opener at B - 2 ns reaches its bank about 5 us after the
       boundary while the old half is being read and cleared. A short frame, a dropped
       datagram or a reset during readout loses or carries counts.
     - serious
     - In-order parity fence. A bank reads the old half only after the fence and with
       no old-parity entry in flight. Readout and clear are separate passes, the clear
       starts after the host's acknowledge, a swap into an uncleared half waits and the
       frame is extended and flagged. Frames overlapping a reset are flagged.
     - ``formal/murphi/histogram.m``; top-level tests ``short_frames``,
       ``dropped_datagram``, ``reset_during_readout``
     - closed: histogram model of the ten-cycle schedule (``runs/2026-12-21-murphi.md``),
       histogram unit test and the three top-level tests pass
       (``runs/2026-12-21-top-testbench.md``)
   * - R6
     - A 1 s outage as one 32-bit interval wraps to 60.5 ms and is booked to the rejoin
       frame.
     - serious
     - Dead time per module per frame in coarse ticks, split at every boundary.
     - top-level test ``outage_across_frames``; ``tests/model`` dead-time case
     - closed: directed model test and top-level test pass
       (``runs/2026-12-21-top-testbench.md``)
   * - R7
     - Bins keyed by the opener's block mix the lines of response ``(0:3, 8:40)`` and
       ``(8:3, 0:40)``.
     - serious
     - The bin orders blocks by the pair's first module.
     - ``tests/stats`` hot-block check; top-level test ``hot_block``
     - closed: hot-block run and top-level test pass
       (``runs/2026-12-21-top-testbench.md``)
   * - R8
     - A module whose singles are all outside the energy window advances its watermark
       only on markers, so the merge holds every lane for about 110 us.
     - serious
     - A dropped single leaves a time token. The timeout is measured at the receiver
       on validated frames.
     - top-level test ``closed_energy_window``
     - closed: top-level test passes (``runs/2026-12-21-top-testbench.md``)
   * - R9
     - After a 100 ms outage of every link, or a core reset, stale merge times make
       every head look older, and 34 ms of data are dropped.
     - serious
     - Valid bits on stored times. The front is unset after a core reset or with no
       lane live, and the first lane to join seeds it.
     - ``formal/murphi/merge.m``; top-level test ``full_outage``
     - closed: top-level test passes (``runs/2026-12-21-top-testbench.md``); the merge
       model of the rejoin rule at the root is clean in all four scopes after the
       three faults it found were fixed (``runs/2026-12-22-rejoin-cut-frames.md``)
   * - R10
     - SRAM A pins in bank 4 lie about 110 tiles from its bank-6 pins.
     - moderate
     - SRAM A in banks 6 and 7, SRAM B in banks 3, 2 and 4, lanes on bank 2 A/B pairs.
     - ``tools/pinplan.py`` checks and the pack run; SRAM budget from routed delays
     - open: pin plan check and pack pass, SRAM budget from routed delays not yet made
   * - R11
     - tau 1 ns with 90% of singles in pairs gives 26 M prompts/s against 24.75 M
       events/s of lane capacity.
     - moderate
     - Packets with 5-byte events carry 35.5 M events/s on four lanes.
     - Verilator rate run with trues only at 64 M singles/s
     - closed: ``top_rate_prompts`` carried 634,259 prompts in one 20 ms frame
       (31.7 M/s) with none lost and the framer's queue at 17 of 512
       (``runs/2026-12-21-rates.md``)
   * - R12
     - tau written during acquisition lands at an undefined data time.
     - moderate
     - tau, delay, nfov and the energy window are shadowed and switch at the next
       boundary. Offsets change only with the lane out of the merge or acquisition
       stopped.
     - top-level test ``register_write_mid_frame``
     - closed: top-level test passes (``runs/2026-12-21-top-testbench.md``)
   * - R13
     - lane_timeout at 2 us plus 0.17 us of detection excludes the lane at 2.17 us.
     - moderate
     - Limit 212 link cycles (1.696 us), measured at the receiver from the CRC verdict.
     - top-level test ``timeout_at_limit``
     - closed: limit now 212 cycles (1.696 us); top-level test excludes the lane 1.903
       to 1.911 us after its last frame (``runs/2026-12-21-top-testbench.md``)
   * - R14
     - 512 entries of 56 bits do not fit one EBR.
     - moderate
     - 256 entries of two 36-bit words in one EBR.
     - utilization of the first full place and route
     - closed: one EBR per lane FIFO, 16 of the 85 in the routed image
       (``runs/2026-12-21-clinical-pnr-3.md``)
   * - R15
     - 20% of singles in pairs, mean pair spread 0.5 ns, tau 4 ns: a delayed single
       whose partner fell just before the interval is counted, a case that the live
       rule excludes, and the estimate is about 1.5% high.
     - serious
     - The delayed stream runs the live window process, and only clear openers count
       in the bins and in the empty-interval total.
     - ``tests/stats`` case (c), current and older rule
     - met on the reference model (long statistical run, case c: current rule -0.057% +- 0.095%, rule without the clear condition +1.46%); RTL comparison open
   * - R16
     - A lane offered 5.5 M/s on its 5 M/s link falls behind gradually while its
       watermark stays within about 1 us of the newest, so a 6 us rule never fires and
       the other FIFOs overflow.
     - serious
     - Lag is measured against the newest time received on any lane ahead of the
       FIFOs, with a limit of at most 12 us derived from the 20 us latency budget.
     - top-level test ``late_lane``
     - closed: top-level test passes (``runs/2026-12-21-top-testbench.md``)
   * - R17
     - An sram reset flushes a parity fence still in a FIFO, the bank never reads its
       half, and frames stop for good.
     - serious
     - The swap state survives core and sram resets, the pending fence is sent again
       to every bank, an interrupted clear restarts, and banks ignore a repeated fence.
     - ``formal/murphi/histogram.m``; top-level test ``sram_reset_at_fence``
     - closed: histogram model (``runs/2026-12-21-murphi.md``), histogram unit test and
       top-level test pass (``runs/2026-12-21-top-testbench.md``)
   * - R18
     - A marker sent with the present time while older singles are still queued in the
       concentrator lets the merge release their partners first.
     - serious
     - A marker is a lower bound on every later frame of its link. The receiver drops
       and counts any frame older than the newest time on its link.
     - link receiver unit test; top-level test ``marker_order``
     - closed: link receiver unit test and top-level test pass
       (``runs/2026-12-21-top-testbench.md``)
   * - R19
     - Read data captured on the shifted clock and used on the sram clock is a 36-bit
       crossing that no tool times.
     - moderate
     - Capture on the sram clock. The shifted output drives only the SRAM clock pins
       and enters the SRAM budget.
     - SRAM interface budget; crossing list
     - open: capture is on the sram clock and the SRAM budget is written in the
       specification; the crossing list is not yet made
   * - R20
     - When a swap must wait, one lane's single at B + 0.1 us gets the old energy
       window and another's at the same time the new one.
     - moderate
     - One frame controller holds every item at or after a pending boundary at the
       conditioning inputs until it commits or postpones the boundary, and broadcasts
       one boundary time.
     - frame controller unit test; top-level test ``swap_wait``
     - closed: frame controller unit test and top-level test pass
       (``runs/2026-12-21-top-testbench.md``)
   * - R21
     - The shared phase engine sees only counts per visit. Characters C E E then E E C
       raise the error score to 32 and drop lock, while E E C then C E E peak at 30,
       and both give the engine the same counts.
     - moderate
     - Keep the error score in each link, updated per character, and pass the engine a
       flag when it reaches 32.
     - link receiver unit test
     - closed: link receiver unit test (both character orders)
   * - R22
     - A stream in which every fourth character is a control character cuts a frame
       every 10 cycles, so 8 CRC errors fall within the 74-cycle fold interval of the
       counter store, against a pending count of 3 bits.
     - serious
     - The counter store is 16 rows of four counters, each visited every 16 cycles,
       with waiting counts of 5, 3, 2 and 1 bits bounded per counter (one CRC error
       per four cycles at most).
     - link receiver unit test (an unbounded copy of every
       waiting count)
     - closed
   * - R23
     - A link reset raised by register lasts about 60 link cycles, and the side's
       counter store has 64 words cleared one a cycle, so at least 4 words keep counts
       from before the reset.
     - moderate
     - Clear in the first scan after the reset, with words not yet cleared reading
       zero.
     - link receiver unit test
     - closed: the 16-row store clears in the first sweep after any reset; link receiver
       unit test checks every read against the events since the reset
   * - R24
     - ``lane_timeout`` = 50 cycles (400 ns) is accepted, and a healthy link's 600 ns
       gap before its marker then times the lane out.
     - minor
     - Clamp writes to 88 to 212 cycles.
     - link receiver unit test
     - closed: link receiver unit test (writes below 88 and above 212)
   * - R25
     - The list-mode receiver waits on an empty lane of epoch e while eight resets pass
       without prompts, so the next packets carry epoch e again and are taken out of
       rotation order.
     - serious
     - The epoch advances at a restart only if a packet of the ending epoch was sent
       whole, signalled by a toggle from each serializer after its last CRC bits.
     - list-mode unit test (eight resets without a packet, eight
       epochs cut by the next reset, reset sweeps)
     - closed
   * - R26
     - A core reset zeroes a lane's Gray write pointer in one cycle, so the lane side
       can act for one cycle on a pointer that is neither old nor zero and start a
       packet from a stale word.
     - moderate
     - A side stops at its own reset or the other's, holds its pointers and clears
       them in the eighth cycle of its own reset, and empties its output registers.
     - list-mode unit test (every multi-bit pointer change falls
       while the sampling side is stopped)
     - closed
   * - R27
     - A packet with an odd number of events has an odd number of characters, the
       filler character is not defined, and the CRC byte then follows its fold by one
       cycle, not two.
     - minor
     - Packets and idle pairs start on the first character of a pair, with a D16.2
       filler after an odd count. The CRC byte follows its fold by 1 cycle for odd
       counts and 2 for even, timed as single-cycle paths.
     - list-mode unit test (filler, CRC gaps)
     - closed
   * - R28
     - The list-mode area parts add to 2,120 LUTs against a stated total of 2,369.
     - minor
     - The area check synthesizes the framer, crossing and one serializer alone and
       reports the rest as glue.
     - ``make -C tb/listmode area``
     - closed
   * - R29
     - The opener queue of 4,096 entries of 36 bits needs 8 EBR against the 4 RAMs of
       the prompt coincidence budget.
     - serious
     - None yet. A 2,048-entry queue would need the largest applied delay decrease
       capped at 25 us per boundary, which changes the delay-change rule of the model.
       The device has block RAM to spare, so the queue stays at 8 EBR and the overrun
       is listed.
     - coincidence unit test (queue depth)
     - open: over budget by 4 EBR
   * - R30
     - The queue margin of 1.8 assumes a delay line filled at 64 M/s. The delay line's
       own worst case of 4,500 entries takes 50 us to release, with 3,200 openers
       meanwhile (margin 1.28), and 4,000 at the hard bound of 80 M/s (1.02).
     - moderate
     - Derive the depth from openers at most equal to released singles, at most
       80 M/s times the decrease.
     - coincidence unit test (queue depth)
     - open
   * - R31
     - The SRAM bus turnaround rows leave out pin skew, so a read followed by a write
       can overlap by 1.7 ns, not 1.0 ns.
     - moderate
     - One idle cycle at each turnaround, leaving 80 M increments/s for both devices
       against the 70 M/s required.
     - histogram unit test with the SRAM model's bus check; SRAM budget
     - closed: histogram unit test checks an idle cycle at every turnaround at the pins
   * - R32
     - A sending scanner's first marker arrives 11 to 75 us after the board reset, long
       before the host's first UDP write, so settings written before the first item
       never reach frame 0 in practice.
     - serious
     - Load the settings in force at once while acquisition is stopped, start the
       first frame when ``acquire`` is set, and document the reset values.
     - frame controller unit test; top-level cases
     - closed: frame controller unit test; every top-level case writes its settings
       before acquire

Service image
-------------

The specification of the service image (delay sweep, peak finder and offset solver) was
reviewed in the same way, against the requirements and the reference model's sweep,
peak finder and solver. The arithmetic of each case was recomputed by a short script
from the rules as the specification states them.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 30 25 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R33
     - An entry may enter the window only up to the upper bound of the live single in
       the match stage or of the next one, so filling and matching do not overlap as
       the throughput table assumes. A stream of pairs (modules 0 and 8, 1 ns apart)
       every 31.25 ns at a delay that puts each pair of line entries between two pairs
       of live singles takes 3 cycles per 2 live singles, 96 M cycles/s plus 4.8 M of
       step searches against 90 M. A Poisson stream at 64 M/s and ``step`` = 512
       takes 1.63 cycles per live single at ``nfov = 5`` (104 M cycles/s) and 1.55 at
       ``nfov = 3`` (99 M), against the table's 1.20 and 1.09, so the live queue
       fills and singles are lost inside the guaranteed range.
     - serious
     - Entries enter up to 2^12 fine units after the upper bound of the live single in
       the match stage, about eight singles ahead, and each slot's beyond mark is kept
       at every new live single by a 14-bit compare with its upper bound. A cycle count
       gives 1.03 cycles per live single against 1.37 before. The top-level case of
       ``step`` 16, ``dwell`` 1,250 and ``count`` 32 had lost 1,180 singles with the
       live queue full.
     - ``make -C tb/sweep steady``: 200,000 singles at 64 M/s at data time, ``nfov``
       3 and 5, ``step`` 16 to 512, a fifth of the singles in true pairs, banks that
       stall
     - closed: live queue peak 55 to 130 of 512 and no loss, against 97 to 211 singles
       lost with the queue full before; with two thirds of the singles in pairs at
       ``nfov = 5`` and ``step`` 512, two of eight runs still lose 83 and 104
   * - R34
     - The window tail of 1.6 x 10^-15 (once in 113 days) holds for uncorrelated
       singles only. True coincidences put two singles into one step. With 20% of
       singles in pairs (the mix of R15) more than 16 singles fall in a 16 ns window
       with probability 6.7 x 10^-12, once in 39 minutes at 64 M/s. At 50% it is
       every 40 s and at 90% every 3.2 s, and each overflow flags a frame invalid.
     - moderate
     - Sweep a live single whose window holds more than 16 singles in a second pass
       from the 17th entry instead of dropping the entry, and count the extra cycles
       in the throughput table.
     - sweep testbench case with 20 singles inside one step
     - open
   * - R35
     - A pair is valid when any bin is above zero, but randoms fill every bin (at
       4 M/s on each module, 256,000 per second in a 16 ns bin, 2.6 in a 10 us
       dwell), so a pair without trues is valid with a delta drawn from noise. With
       trues on the 40 pairs of distance 6 to 8 only, planted delays within 3,000
       fine units, ``step`` = 512 and ``count`` = 64, the solved delays of 200 sets
       are off by a median of 10,563 and at worst 20,873 fine units (20 to 40
       steps), and every solve reports converged.
     - serious
     - A peak is valid only when it stands out of the pair's own bins. With ``P`` the
       peak, ``S`` the sum of the pair's ``2 count`` bins, ``M = 2 count - 1`` and
       ``B = S - P``, the excess ``E = P M - B`` must be positive and ``E^2`` at least
       ``z^2 M (B + M)``, with ``z`` from a register (default 8, for a false-valid rate
       below 2.3 x 10^-4 per analysis of 88 pairs at any background and count). The
       peak words report the observed significance, and the specification gives the
       false-valid and missed-valid odds.
     - analysis testbench (``make -C tb/sweep test``): randoms-only pairs at distances 3
       to 5 and weak peaks at z 8, 4 and 0, word for word against
       ``tb/sweep/solver_reference.py``; odds by ``make -C tb/sweep odds``
     - closed: analysis testbench passes, and the model and the top-level service cases
       apply the same rule (``runs/2026-12-21-service-top.md``)
   * - R36
     - The peak finder compares raw counts of steps with unequal live time. With the
       default 20 ms frame and ``count`` x ``dwell`` = 15 ms (1,500 steps of 10 us),
       500 steps get two dwells in the frame and the rest one, so the randoms floor
       of 2.6 per bin and dwell doubles on a third of the steps. A pair whose peak
       holds fewer than 2.6 trues per dwell (10% of singles in trues spread over 40
       pairs give 0.8) then peaks on a doubled step. At ``count`` = 2,048 and 10 us
       the cycle of 20.48 ms exceeds the frame, and 48 steps have no data at all.
     - moderate
     - Every step must get the same exposure: the analysis checks that the frame, from
       the start logged at its commit to the end boundary in the readout header, spans a
       whole number of step cycles (count x dwell) from at or after origin, reports the
       cycles, and flags the half (result 4, status bit 11) when it does not. A frame
       length that is a multiple of the cycle keeps every frame whole.
     - analysis testbench: frames of 24.5 cycles and with origin after the frame start
     - closed: analysis testbench passes; frame 0 of an acquisition is always flagged
   * - R37
     - The solver uses ``o_m``, the value last written to the offset register, but
       the data were taken with the offset in effect at the time, which is latched
       only when the lane is out of the merge or acquisition stops. Frame 7 is taken
       with ``o_5`` = 0, then 300 is written, and the analysis of frame 7 gives
       300 - ``round_5``, 300 fine units (9.4 ns) wrong. A held offset applied at a
       rejoin in mid-frame leaves two peaks 300 units apart in one half.
     - serious
     - Conditioning exports the offset in effect of every module. The sweep logs them in
       the half at the frame's commit, and marks a module whose offset in effect changes
       while the half is open. The solver uses the logged offsets, leaves out the pairs
       of a marked module and reports it with status 5.
     - analysis testbench: offset of module 6 changed in the frame; the path from
       conditioning is covered by lint and synthesis only
     - closed at unit level; the top-level cases (write between a frame and its analysis,
       rejoin in mid-frame) are not written
   * - R38
     - Settings writes are ignored only while the run bit is set, and the analysis
       uses the settings in force when it starts. After a stop with live singles
       still queued (busy), a write to ``step`` in the next datagram (0.67 us later at
       1 Gb/s) is taken, and the rest are swept with the new step against a window
       built for the old one, which is not emptied because ``k`` is unchanged.
       Pairs are then missed without a count. A half swept at ``step`` = 512 and
       analysed after ``step`` = 256 was written for the next run gives every delta
       at half its value, and a stop, a new setting and a start within one frame mix
       two settings in one half.
     - moderate
     - Settings writes are ignored and counted while running, busy or checking a start.
       Start, step, count, dwell and origin are logged per half at the commit, the
       analysis uses the logged values, and a start or stop while the half is open marks
       it interrupted (result 4).
     - analysis testbench: writes while running and while busy, settings rewritten
       between a frame and its analysis, stop and start in the frame, not running at the
       commit
     - closed: analysis testbench passes
   * - R39
     - The analysis checks only that a half is complete. A window overflow, a line
       shortfall, a full live queue, an sram reset or a core reset flags frame 5
       invalid, yet its analysis ends with result 1, the solve converges and every
       module reads status 0. Nothing in the sweep page shows the loss, and an
       extended frame carries twice the exposure unnoticed.
     - moderate
     - The invalid and extended flags of every readout header are gathered into the
       analysis status, and an invalid, interrupted or unequally exposed half ends with
       result 4, with every module at status 6 and its solved offset unchanged.
     - analysis testbench: invalid and extended half
     - closed: analysis testbench passes; a planted window overflow at the top level is
       not run
   * - R40
     - A core reset clears the bank queues, but the sweep section names the resend of
       the pending parity fence only after an sram reset. A fence for frame 9 in bank
       queue 6 when a core reset starts is lost, bank 6 never drains, the half never
       opens and frames stop (R17 for the core reset).
     - moderate
     - The specification states that the sweep sends the pending fence again to every
       bank after its own core reset, as the estimator does; the output stage already
       did.
     - analysis testbench: core reset with the bank queues full and a pending fence,
       which every bank then holds
     - closed: analysis testbench passes; the top-level case with a core reset at a fence
       is not written
   * - R41
     - Convergence within 1,024 sweeps does not hold for every connected graph. The
       chain 0, 10, 1, 7, 14, 5, 8, 13, 4, 11, 15, 3, 12, 2, 6, 9 (distances 3 to 7,
       valid at ``nfov = 5``) has a Gauss-Seidel spectral radius of 0.9891 in rising
       module order. With every module 30,000 fine units from module 0 it takes
       1,014 sweeps (the specification gives 913 for a chain), and from 33,661 on it
       does not converge. Such a delay still gives an offset in range when ``o_m``
       is near 32,767, but the convergence flag is global, so no module is solved.
       With the largest deltas (3 x 2^20) the chain is still 499 fine units from the
       solution after 1,024 sweeps.
     - moderate
     - The solve starts from the sums of delta along a breadth-first tree from the
       reference (first used partner in partner order with a lower level), so a tree is
       exact at once and the sweeps only share out cycle residuals. The limit is 4,096
       sweeps.
     - ``tb/sweep/solver_reference.py --check``: the chain of the row at 30,000, 33,661
       and 196,608 fine units (one sweep each), 3,000 chains with up to three closing
       pairs at residuals of 256 and 393,216 per pair, 3,000 random sets against the
       double-precision solve; analysis testbench case of the chain
     - closed: every set converges, the slowest in 1,389 sweeps
   * - R42
     - The reference model's solver is a double-precision elimination rounded with
       ``llround``, while the specification makes the result bit for bit the integer
       rules. On the four-cycle 0, 8, 13, 5 at ``nfov = 5`` with deltas -3 on
       (0, 8), -3 on (8, 13), 3 on (5, 13) and 2 on (0, 5), module 13's delay is
       -0.5. The rules give ``x`` = -127 and a delay of 0, the model -1. On a
       disconnected graph (``nfov = 0``, or a dead module) the model meets a zero
       pivot and returns no result for any module, where the rules solve every
       module connected to module 0.
     - moderate
     - The model carries the integer rules, so that the testbench compares the solver
       bit for bit, and keeps the double-precision solve as the accuracy check.
     - model unit test against the solver reference
     - closed: the model's integer solve equals the unit testbench's solver reference on
       4,000 of 4,000 words (``make -C refmodel cross``), and the service cases compare
       every solver word at the pins (``runs/2026-12-21-service-top.md``)
   * - R43
     - Module 0 is the only anchor. With link 0 down or module 0's pairs without a
       peak, the other 15 modules report not connected, although their pairs fix
       every relative delay, and a calibration yields nothing to write back.
     - moderate
     - A reference-module register (0x05016) anchors the solve, and modules report not
       connected to the reference. One anchor per solve keeps every written-back offset
       on one time base, which per-part anchors would not.
     - ``solver_reference.py --check`` with module 0 removed and reference 3; analysis
       testbench case with module 0 dead and reference 3
     - closed: both pass
   * - R44
     - A core reset in mid-analysis keeps the results of the last analysis according
       to the specification, but the interface document leaves the peak words of the
       pairs already read with new values. A reset after pair 40 of 88 leaves pairs 0
       to 39 from the new half and the other pairs, the solved words and the frame
       number from the previous analysis.
     - minor
     - The peak store holds two banks, and every solver result has a working and a
       published copy. The bank and the published results switch in the cycle in which
       the result is set, so results 2 and 3 leave the previous analysis whole.
     - analysis testbench: core reset after 4,000 cycles of an analysis, every word then
       read against the previous analysis
     - closed: analysis testbench passes
   * - R45
     - A loss in the sweep marks the frame controller's record of the frames taking
       data invalid, but not the histogram header that the analysis reads. The half of
       the top-level case with 1,180 lost singles read flags 5 (complete and extended)
       and an analysis of it reported result 1.
     - serious
     - Each half log keeps a lost bit, set by any sweep loss while the half is open
       and cleared at its commit. The analysis of a half with the bit set reports it
       invalid, result 4, and every module status 6.
     - analysis testbench: the clean case again with 520 singles of one time, so the
       live queue overflows while the half is open
     - closed: result 4 and status 6, where the analysis without the bit read result 1
   * - R46
     - The first sweep RTL never sent 1.2 to 2.1% of its increments and counted no
       loss (top-level case ``top_service_ci``, the pair of modules 6 and 13, 5 fine
       units apart, at step 0).
     - serious
     - The reworked match stage (credit into the step tracker, a registered end of the
       line, marked slots) sends every increment. The cause in the first RTL was not
       isolated.
     - ``make -C tb/sweep steady``; top-level case ``top_service_ci``
     - closed: on the two paired steady runs the first RTL reads 109 and 76 bins low
       without any loss counted, the present one none, and ``top_service_ci`` reads its
       896 sweep bins equal to the model
