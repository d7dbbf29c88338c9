PET coincidence processor specification
=======================================

Design
------

The processor receives time-stamped singles from sixteen sector concentrators over
500 Mb/s LVDS links, corrects their energy and time, sorts them into one stream in
time order and finds coincidences in it. Prompts leave as list mode on four LVDS
lanes. A delayed copy of the stream feeds a randoms estimator that counts delayed
coincidences per block pair in two external synchronous SRAMs, double-buffered by
acquisition frame. Control and histogram readout use gigabit Ethernet.

Two images are built from one SystemVerilog source with the top-level parameter
``IMAGE``. The clinical image (``IMAGE = 0``) contains the randoms estimator. The
service image (``IMAGE = 1``) replaces it with a delay sweep that histograms
coincidences against delay for each module pair, finds each pair's peak and derives
the module time offsets that the clinical image loads. The shell (clocks, I/O cells,
link receivers, list-mode serializers, SRAM ports, the RGMII layer and the Ethernet
unit) is synthesized once for both images. Its logic on the link, SRAM and Ethernet
clocks is placed from one locked placement, and its core clock logic with the core.

The device is one LFE5U-85F-8 in the CABGA554 package. The data formats that cross
unit boundaries are fixed in the chapter *Data formats and unit interfaces*
(``doc/formats.rst``). Port and register behaviour seen from outside is in the
*Interface specification* (``doc/interface.rst``).

Data path
---------

============================  =====  ==========  =========================================
Unit                          Count  Clock       Function
============================  =====  ==========  =========================================
Link receiver                 16     link        phase alignment, 4:1 gearing, word alignment,
                                                 8b/10b, CRC, order check, lock, loss, lane FIFO
Singles conditioning          16     core        energy gain, energy window, pile-up, time offset
Time-order merge              1      core        16-to-1 tournament tree with watermarks
Prompt coincidence            1      core        windows, acceptance, multiples, prompts, openers
Delay line and estimator      1      core        delayed-window randoms (clinical image)
Delay sweep                   1      core        delay histograms, peak finder, offset solver
                                                 (service image)
Histogram bank                8      core, sram  read-modify-write with forwarding, frame halves
SRAM port                     2      sram        pipelined synchronous SRAM access
List-mode framer              1      core, lane  packets on four lanes
Ethernet                      1      eth         RGMII, MAC, ARP, UDP, register and readout
Frame controller              1      core        frame boundaries, shadow settings
Monitors                      1      core        rates, losses, dead time, high-water marks
Clock and reset               1      all         four PLLs, edge clocks, per-domain resets
============================  =====  ==========  =========================================

Clocks
------

===========  =========  ================================================================
Domain       Frequency  Source
===========  =========  ================================================================
ref          125 MHz    scanner reference, LVDS on the upper-left PLL input (bank 7)
link_left    125 MHz    divide-by-2 of the 250 MHz left edge clock (upper-left PLL)
link_right   125 MHz    divide-by-2 of the 250 MHz right edge clock (upper-right PLL),
                        also clocks the list-mode lanes
core         90 MHz     lower-left PLL
sram         100 MHz    lower-right PLL, with a phase-shifted copy for the SRAM clock pins
eth_tx       125 MHz    upper-left PLL, with a 90 degree copy for TXC
eth_rx       125 MHz    PHY RXC on a primary clock pin of bank 0
===========  =========  ================================================================

The links and the list-mode lanes run from the scanner's reference, so every link has a
known frequency and an unknown, slowly drifting phase. A unit on a divided clock takes
that clock at its port, never the edge clock with an enable.

The SRAM read data is captured by registers clocked by the sram clock itself. The
phase-shifted PLL output drives only the SRAM clock pins, so no crossing between the
two phases exists inside the device, and the shift appears only in the SRAM interface
budget.

Resets
------

Every domain has its own synchronous reset, asserted at once and released after its PLL
has locked and its input has been quiet for 16 cycles. A register raises the reset of
one domain alone. No port accepts a transfer while the logic behind it is in reset, and
an async FIFO is flushed on both sides when either side resets.

=============  ===========================================================================
Reset          Effect
=============  ===========================================================================
link_left,     The eight receivers lose lock and clear their counters and FIFO high-water
link_right     marks. ``lane_timeout`` is kept (its master copy is in the core domain).
               The core side of each lane FIFO inserts a loss item, so each lane leaves
               the merge and books dead time. Items that conditioning has already taken,
               its input spare included, pass ahead of the loss item. The lanes rejoin at
               their first marker after relock, without any other reset.
core           Clears the datapath, the merge tree, the coincidence window, the delay line
               and the estimator queues (or the sweep's line, live queue, window and bank
               queues), and unsets the merge front. Configuration registers,
               gain tables and the swap state are kept. The receivers drop and count singles
               while the lane FIFOs are held. The frame in progress is flagged invalid,
               and so is the next frame if its boundary is committed and a single at or
               after that boundary has entered conditioning (*Frame controller*).
sram           Clears the in-flight tables and flushes the increment and readout FIFOs. The
               swap state is kept. The pending parity fence is sent again to every bank
               before new increments, and an interrupted clear restarts from its first
               address. The frame in progress and any frame being read are flagged invalid.
eth            Aborts the register transaction in flight without a partial write and drops
               the readout datagram in flight. The host repeats the request. A frame being
               read is flagged invalid.
=============  ===========================================================================

Sizes and margins
-----------------

Link. A single takes 10 characters at 50 M characters/s, 200 ns, so a link carries at
most 5.0 M singles/s. The required 4 M/s is 80% of the line, a margin of 1.25.

Merge and coincidence. The root of the merge emits at most one item per core cycle,
90 M items/s against 64 M singles/s in aggregate, a margin of 1.41.

Estimator. Live openers and delayed singles each arrive at up to 64 M/s and the
estimator takes one of each per cycle, a margin of 1.41 on each stream.

Delay line. At the worst merge output of 90 M/s and the longest delay of 50 us the line
holds 4,500 entries. It is 8,192 deep in 16 EBR (a 25-bit stamp, module and block in
36 bits), a margin of 1.82.

Lane FIFO. A lane must absorb its line rate while the merge holds it. The hold is the
largest lane lag that the late-lane rule allows (12 us at the register's limit) plus
the 692 ns longest marker gap, and a stall of 2 us is added, so a FIFO fills at most
5 M/s x 14.7 us = 74 entries. It is 256 deep in one EBR (two 36-bit words per item),
a margin of 3.5.

Histogram increments. With ``n = 64 M/s x tau`` singles expected in a window, about
``64 M / (1 + n)`` openers arrive per second, a fraction ``e^-n`` of them have an empty
window and ``n e^-n`` of the delayed intervals hold one single, of which 7 in 16 are
accepted at ``nfov = 3``. At ``tau = 4 ns`` (``n = 0.256``) that is about 3.4 M
increments/s before the clear condition, against the 80 M/s that the two SRAMs serve, a
margin above 20.

SRAM bandwidth. An SRAM runs at 100 MHz with one access per cycle and two accesses per
increment. A round of ten cycles holds eight accesses and the two idle cycles that keep
reads and writes apart on the data bus (see *Histogram banks*), so a device serves 40 M
increments/s, an efficiency of 80%. The two devices serve 80 M/s against the 70 M/s
that the required 70% efficiency gives, a margin of 1.14.

SRAM capacity. 88 pairs (``NFOV_MAX = 5``) x 4,096 block pairs x 2 halves / 2 devices is
360,448 words per 512K x 36 device. The 19-bit device address covers 128 pair indices,
so ``nfov`` up to 7 fits.

Readout. A half holds 229,376 bins at ``nfov = 3`` (917 KB) and 360,448 bins at
``nfov = 5`` (1.44 MB). At 110 MB/s of payload that takes 8.4 ms and 13.1 ms. The clear
pass writes one word per SRAM cycle in each device while no increment waits, 1.8 ms
for 180,224 words. The
shortest frame that never waits is therefore 20 ms at ``nfov = 5`` with 5 ms of host
latency allowed.

List mode. Sixteen events take 90 characters (start, count, 6 time bytes, 80 event
bytes, 2 CRC bytes), so four lanes at 50 M characters/s carry 35.5 M events/s. Each
prompt consumes two singles, so 64 M singles/s give at most 32 M prompts/s, a margin
of 1.11.

Prompt latency. A prompt must leave within 20 us of its later single's arrival at the
pins.

========================================  =========
Stage                                     Latency
========================================  =========
link receiver and FIFO write              0.4 us
clock crossing into the core              0.2 us
merge hold: lane lag limit plus marker    12.7 us
gap (12 us + 0.7 us, at the register's
limit; 4.7 us at the 4 us skew that the
concentrators are specified for)
coincidence window                        0.1 us
packet closure                            1.0 us
list-mode queue                           4.0 us
serializer                                0.4 us
Total at the lag limit                    18.8 us
Total at 4 us skew                        10.8 us
========================================  =========

The lag limit register is therefore capped at 12 us, which keeps the worst case below
20 us with 1.2 us to spare.

No stage of the chain waits for the estimator. After a decrease of the delay the
estimator must pass every single that the crossing releases at once before it can
evaluate the next opener (see the delay-change rule in *Data formats and unit
interfaces*). A decrease from 50 us at 64 M singles/s releases about 3,200 singles, which
take 35.6 us at one per core cycle. Meanwhile at most 64 M/s x 35.6 us = 2,280 openers
arrive, and they wait in the coincidence unit's opener queue of 4,096 entries (a margin of
1.8), so the merged stream goes on. The queue then drains at the 26 M/s by which the
estimator's rate exceeds the opener rate.

Lane timeout. A lost lane must leave the merge within 2 us of its last frame at the
pins. The receiver counts ``lane_timeout`` link cycles from the CRC verdict of the last
valid frame. Between the end of that frame at the pin and the fall of the live flag the
delay line, the gearing, the gearbox, the decoder, the parser and the registered
timeout compare add 61 ns beyond the setting (measured by the link testbench). The
receiver then writes a loss item into the lane FIFO and clears the valid bit of its
``rx_newest``. The lane is shown out of the merge (``link_led`` and its live bit in the
merge status fall) as soon as either reaches the merge: the loss item, across the lane
FIFO and conditioning, or the cleared valid bit, through the handshake that refreshes
``rx_newest`` at least every 16 link cycles, then its three-stage delivery and the
merge's register, at most 0.18 us. The loss item queues behind the singles that the
link delivered before the loss. Those are valid data and still leave the tree in key
order, so a link that runs ahead of the others keeps them in the tree until the slower
lanes have passed their times, and its loss item, arriving behind them, then ends the
lane's place in the tree and logs its leave. For such a link the valid bit bounds the
leave. The loss item took 170 ns from the live flag to the lane in the top-level
testbench (2.031 to 2.036 us at a setting of 1.8 us, of which 69 ns were on the link
side before the receiver's compare was moved to the CRC verdict). The register is
therefore limited to 212 link cycles (1.696 us), so that the longest setting gives
1.696 + 0.061 + 0.18 = 1.94 us, 60 ns below the limit. A healthy
link never goes more than 692 ns without a valid frame, so the default of 188 cycles
(1.504 us) never fires on a healthy link. A setting below 88 cycles (704 ns) could time
out a healthy link, so writes below it are stored as 88.

Randoms estimator
-----------------

Consider an opener ``a`` in the live stream. A random prompt arises when its window
holds exactly one single and that single is not ``a``'s partner. Let ``q`` be the
probability that ``a``'s partner is not in its window, and ``P_k`` the probability that
the window of an opener holds ``k`` singles of the rest of the stream. Over ``N``
openers the expected random prompts of a pair are ``N q P_1 f`` and the expected empty
windows ``N q P_0``, where ``f`` is the fraction of those singles that the pair accepts.

The delayed stream carries the same singles shifted by ``D``, so it holds nothing that
is correlated with ``a``. Running the live window process on it and keeping only the
clear openers imposes the same condition that made ``a`` an opener, so for a clear
opener the delayed interval holds ``k`` singles with the same probabilities ``P_k``.
With ``c`` the probability that an opener is clear:

=================================  ===========================
Quantity                           Expectation
=================================  ===========================
bin count of the pair              ``N q P_0 x c P_1 f``
``openers``                        ``N``
``openers_empty_delayed``          ``N c P_0``
estimate                           ``N q P_1 f``
=================================  ===========================

The estimate (count x openers / openers_empty_delayed) therefore equals the expected
random prompts, for any true fraction and any ``tau``. Without the clear condition the
delayed interval of an opener can hold a single whose partner fell just before the
interval, a case that the live rule excludes because the partner's window would still
be open at ``a``. The older rule is then biased high whenever true pairs are present.

Link receiver
-------------

Each side of the device has eight receivers, one engine that decides the sampling phase
of all eight, one store for their counters and one register bridge. Per link, a DELAYF
sets the sampling phase, an IDDRX2F gears the 500 Mb/s stream 4:1 on the side's 250 MHz
edge clock, and the gearbox, decoder, frame parser, receiver rules and lane FIFO write
side run on the 125 MHz link clock.

The phase engine visits one link per cycle, so each link is seen every 8 cycles. It
keeps each link's acquisition and tracking state in distributed RAM, looks at what the
link reports (tap, delay line busy, probe window state, error score full, the characters
counted since its last visit and whether an error or an aligned comma came meanwhile),
and sends back one order: load the delay line, move it, lock, drop lock, set the next
probe direction or arm a wrap. Acquisition scans every fourth tap from 0 up, dwelling 16
characters at each, takes the centre of the longest clean run and locks after 32 clean
characters with an aligned comma. The probe windows are run by the link itself, because
they must start on the last character of a code-clean marker: the tap is moved 3 taps
out and back inside the 8 idle characters that follow every marker, and the engine takes
the window's verdict on its next visit.

The delay line has 128 taps of about 25 ps, 1.6 bit periods. Acquisition folds the centre
into taps 40 to 119, and tracking keeps the tap inside the line by a wrap at either end,
taken in the idle window after a marker. The jump of the wrap loses or repeats one bit, and
the gearbox realigns on an idle comma inside the window, so the bit falls on an idle
character and no character of a frame is lost, repeated or reordered.

=========  ==================================  ==========================================
End        Condition                           Wrap
=========  ==================================  ==========================================
high       tap at 120 or above after a move    the window loads the home tap 40, one bit
                                               period lower, and the engine then moves the
                                               tap up by its excess over 120
low        a probe up finds the edge with the  the tap moves to 0, and the next window
           tap at 6 or below                   loads the home tap 40
=========  ==================================  ==========================================

At the low end the load is shorter than a bit period, and it crosses the edge above the tap
into the next bit. That edge is at most 9 taps above the tap when the probe finds it, and the
next eye starts at most a zone of setup, hold and jitter (15 taps at the model's 125 ps, 125
ps and 60 ps) above it, so the home tap lands at least 16 taps inside that eye. The drift
moves the eye down from there, away from the tap.

A link's phase may drift by up to 150 ps per ms in either direction, over any distance. The
probes see the phase only after markers, which the link format lets come 64 us apart, and a
probe finds an edge 3 taps (75 ps) ahead of the sampling tap, less the jitter. The link
testbench's wander test (``make -C sim/link wander``) moves the phase 4.4 ns up and back at
that rate with markers exactly 64 us apart and singles at 4 M/s, and checks that the lock
holds, every frame arrives once and in order, no error is counted and both ends wrap. At
250 ps per ms the same test lost the lock on one seed of three, as an edge reached the
sampling tap between two probes. The other link tests drift at up to 4 ps per us with
markers every 1 to 4 us.

Each link keeps its own error score, updated per character outside the probe windows.
An error adds 8 and a clean character takes 1 off (down to 0). At 32 the score stops
and flags the engine, which drops lock on its next visit (loss cause 3). The score
cannot be kept in the engine, because the counts of a visit lose the order of the
characters: C E E followed by E E C reaches 32, while E E C followed by C E E peaks at
30, and both give the engine three characters with two errors per visit. The link
testbench sends both bursts between clean frames and checks that only the first drops
lock.

After lock the receiver forwards nothing until the first valid time marker, which marks
the lane's rejoin point, and valid singles before it are counted as unjoined drops. A
lock loss or a timeout clears the newest time, so the first marker after either rejoins
whatever its time, as the reference model does.

A frame is valid when every character decodes without code or disparity error, the frame
is complete and the CRC matches. The decoder follows the reference model per code group:
a group legal at the running disparity keeps the disparity it leads to, a group legal
only at the other disparity is a disparity error and continues from that one, and in
either case, as for an invalid group, an unbalanced group then sets the disparity from
its own ones count (more than 5 ones positive, fewer negative). Code and disparity
errors are counted per character, CRC errors per frame, and a control character that
cuts a frame counts as a CRC error. A code group outside the code has no defined value,
because it is flagged as an error and no frame that holds it is forwarded.

The counters of a side are 32-bit words in one distributed RAM of 16 rows. A row holds
four counters of one link (counters 0 to 3, or 4 to 6), and a sweep reads one row per
cycle, adds the events waiting for its four counters in four adders and writes it back a
cycle later, so every counter is visited exactly every 16 cycles. Meanwhile events wait
in a count per link and counter, as wide as 16 cycles can need:

=================  =====  =======================================================
Counter            Bits   Most events in 16 cycles
=================  =====  =======================================================
code errors        5      16, one a cycle
CRC errors         3      7, since each character (2.5 cycles) ends at most one
                          frame, by its CRC verdict or by cutting it
losses             2      2, since a forwarded marker (a whole frame) lies
                          between two losses
others             1      1, since each comes at most once a frame (18 cycles)
=================  =====  =======================================================

The events are registered in the receiver, so each is counted a cycle after it happens.
A register read waits for the sweep to reach the counter's row and returns the sum that
is written back, which counts every event up to three cycles before the answer. The
first sweep after a link reset writes zeros plus the waiting counts, and a read answered
in that sweep takes the same sum, so a word not yet cleared reads as zero plus its
waiting counts. A reset of any length therefore clears the whole store, including the
reset of about 60 link cycles that the reset register raises. The testbench keeps an
unbounded copy of every waiting count and fails on any difference, and it checks every
counter read, including reads issued as soon as a link reset ends, against the events
seen since that reset.

``lane_timeout`` is held in the core domain, cleared only by the board reset, and sent
to both link domains continuously. A write is clamped to 88 to 212 cycles (see *Sizes
and margins*). A link-domain reset keeps the setting. It drops lock on its eight links,
clears their counters and FIFO high-water marks, and the core side of each lane FIFO
inserts a loss item (cause 1).

Each link also keeps its lane FIFO high-water mark, the highest write-side level since
the register was last read. A read restarts it at the current level.

The register bridge decodes a status or high-water read into one pick per link, and an
and-or tree gathers the picked words straight into the response register. The newest
time is written a cycle after the decision to forward a frame, from the frame time that
the parser holds until the next frame's first body character, two characters later. A
lock loss or a timeout in the cycle of the decision cancels that write, as it would have
cleared the valid bit. The lane FIFO stores the 72-bit item as two 36-bit words. Payload
bits 69:56 are always zero, so the second word repeats bits 33:20 of the first in their
place, which saves the multiplexer between the halves there, and the read side restores
the zeros. The async FIFO registers its empty flag: a fetch compares the pointer after
it, and the write pointer compared is the one of the cycle before, which only makes the
FIFO look emptier. Its write room is registered from the next state and level too, so a
flush request that arrives in the cycle after lets one more word in, which the flush
then discards.

Eight receivers with their engine, counter store and register bridge, as on one side,
were placed and routed out of context on seeds 1 to 4 (``make -C sim/link ooc``). The
figures are nextpnr's TRELLIS_COMB count after packing (it includes the 55 distributed
RAM write cells) and its Fmax on the link clock, against a budget of 5,600 (700 per
link) and 167 MHz. The clock is met on all four seeds, and the area is not.

==============================  ========  ========  ===============================
Version                         LUT4      EBR       Fmax, seeds 1 to 4 (MHz)
==============================  ========  ========  ===============================
one engine per side (before)    7,762     8         148.8, 149.5, 139.8, 152.5
counters in rows of four        7,065     8         159.0, 157.5, 157.7, 158.9
error score in each link        7,130     8         168.1, 172.9, 174.9, 174.1
==============================  ========  ========  ===============================

The error score costs each link a 6-bit adder, and the engine no longer keeps a score
or sums the error counts, so the link reports a single error flag instead of a count.
The core-clock side of the lane FIFOs closes at 165 to 175 MHz against 120 MHz. The
slowest link-clock paths are now the engine's decision (from the registered view through
the tap compares to the order and the command valid flag), the decoder's value lookup
and the parser's marker end.

Singles conditioning
--------------------

Conditioning corrects one lane item per core cycle. The gain table read, the multiply
and the energy window take one pipeline stage each. The energy window and the frame gate
are applied as the item enters the output register, using the setting selected by the
item's corrected time from the lane's copy of the frame bus, which is registered one
cycle behind the bus (see *Frame controller*). The two time compares, against the
boundary and against the gate, are registered a cycle ahead from the bus itself and the
stamp that the last stage will hold, so they give exactly the decision of the copy. They
compare the coarse bits only, which is exact because the frame controller sends whole
coarse ticks. At the same moment the single's outcome and frame half are registered for
the monitors, which keep every count. A reserved FIFO kind is discarded, and a loss item
passes with its cause. The offset in effect is the one latched when the lane was last
out of the merge or acquisition was stopped.

The lane FIFO sits with its receiver by the pins, so conditioning gives it a registered
ready. A word taken in the cycle that the pipeline stops waits in a spare register at
the input, and the ready stays low until the spare has moved on into the first stage.
The ready is also low while the lane is in reset and in the first cycle after it, so a
word offered in that cycle is taken in the next. Each conditioning lane and each merge
lane takes its own copy of the core reset, in the same cycle as the units' copies,
because the two lanes meet within one cycle.

The conditioning testbench predicts the ready of every cycle from the spare and the
reset at the edge before, and toggles ``item_ready`` and ``word_valid`` within each
cycle to show that the ready does not follow them. In every cycle it also recomputes the
full 32-bit compares of the last stage's stamp against the boundary and the gate of the
lane's copy of the bus, and checks that the registered decisions equal them. It also
resets single lanes in mid-traffic, some with a word in the spare, and offers a word in
the first cycle after each of these resets.

The gain tables are kept through a core reset and start at zero after power-up, so a
module whose table has not been loaded drops every single and sends tokens only.

The sixteen lanes take 6,948 LUTs (3,108 logic and 3,840 in carry chains), 32 EBR (the
gain tables) and 16 multipliers out of context, against a budget of 7,200 LUTs, 32 EBR
and 32 multipliers, and close at 130.9 and 129.4 MHz on two seeds. Before the counts
moved to the monitors they took 9,565 LUTs.

Monitors
--------

The monitors count, per module, the singles that conditioning reports and their
outcomes: passed, pile-up, below the energy window and above it. Singles in and tokens
are sums of these four. Each count exists since the core reset and for the frame that a
half holds.

A lane can report a single in every cycle, so the counts cannot be incremented in block
RAM directly. Each lane has a tally of 16 words of 10 bits in LUT RAM, one word per
half, generation and outcome, which the lane's report increments. A sweep visits the 256
tally words in turn, two cycles each (one read of the cumulative count, one of the
frame count), and adds the change since its last visit to both counts in one EBR.

=================================  ===========================================================
Memory word                        Content
=================================  ===========================================================
``{1, module, half, gen, outc}``   cumulative count of one tally word since the core reset
``{00, half, module, outc}``       count of the frame that the half holds
=================================  ===========================================================

The cumulative word also serves as the tally's last seen value: the change is the tally
minus the low 10 bits of the cumulative count, modulo 1,024. The sweep takes 512
cycles, so a tally word gains at most 512 between two visits and never wraps unseen.
A second EBR mirrors every write and serves the register reads, so reads never slow the
sweep. The testbench checks the bound on every visit, and a run with every lane
reporting in every cycle reaches exactly 512.

A register read adds up the words of its count one per cycle: the four outcome words of
the half, or the sixteen cumulative words (two halves, two generations, four outcomes)
of the module, with a mask that selects the outcomes of the count. A word that the sweep
writes in the cycle of its read is read again in the next cycle, because the EBR gives
no defined value for it.

Each half has a generation bit that toggles when a boundary commits into the half, and
a report is tallied under the generation of its half at the time. Counts of the old
frame that the sweep has not yet collected therefore go only to the cumulative count,
and never into the new frame. For the next 512 cycles every sweep visit of the half
reads the frame count as zero, which clears the half in one sweep. A core reset does
the same for every word, and the tallies are written to zero one address per cycle
while the reset is high, so the core reset must last at least 16 cycles (the domain
reset holds it for at least 17).

The generation scheme requires that two commits into one half are more than 520 cycles
apart, so that the tally words of a generation are swept before it is used again. A
commit into a half waits for the histogram unit to read out and clear that half, which
takes milliseconds.

The unit takes 1,766 LUTs (576 of them in 96 LUT RAM blocks), 533 flip-flops and 2 EBR
out of context, against a budget of 2,500 LUTs and 2 EBR, and closes at 161 to 167 MHz
on four seeds.

Prompt coincidence
------------------

A window uses the ``tau`` and ``nfov`` selected by its opener's time. ``nfov`` above
``NFOV_MAX`` is clamped to ``NFOV_MAX``. A token or marker inside the window neither
joins nor closes it, and the first item beyond ``t_open + tau`` closes it. The opener
record goes to the estimator when the window closes, so openers leave in key order.
Every item that passes coincidence is also reported to the list-mode framer with its
48-bit coarse time, which closes packets in data time.

Openers wait for the estimator in a queue of 4,096 entries of 36 bits in EBR. An entry
keeps the low 24 bits of the opener's stamp, and the upper bits and the coarse time are
restored on the way out from the newest item of the opener's segment, which is never
older than the opener. The input is held while the oldest queued opener is 2^22 units
(131 us) older than the newest item, so that the restore is never ambiguous. Only an
estimator far behind its budget reaches that point, and it never needs later items to
evaluate that opener. The input is also held when the queue is full.

A queue read passes two stages before it reaches three head places, the first of which is
presented to the estimator. The first stage is the EBR read itself. The second is a fabric
register on the EBR output, because synthesis leaves the EBR output register unused and
its clock-to-output of about 4 ns leaves no room for a carry chain in the same cycle. The
restore then compares the low bits with the reference and selects either the reference's
upper bits or those bits less one, which is kept beside the newest item, so no
subtraction follows the compare. A read starts only when the head places, the two stages
and the transfer in progress leave a place for it, so the stages never stop and one
opener can leave every cycle. Openers are counted from the close of their windows to
their transfer, read stages and head places included, and the input is held at 4,095 so
that the record in flight takes the last of the 4,096 places. The full flag and the
flag that openers are queued are registered from the count that the next cycle will
hold, so the input ready that the merged stream waits on comes from registers. The
testbench compares both flags with the count in every cycle. The EBR therefore never
holds all 4,096 entries while a head place is free, so a read never meets a write at its
address and synthesis is told (``no_rw_check``) to leave out the read-during-write
bypass. The testbench asserts both.

Through an empty queue an opener is presented five core cycles after the cycle in which
its closing item is decided, one cycle (11 ns) more than without the output register.
That cycle is not on the prompt path. A prompt goes to the list-mode framer when its
window closes, and no stage of the prompt latency chain (see *Sizes and margins*) waits
for the estimator, so the chain stays at 18.8 us at the lag limit against 20 us. The
input waits for the queue only at a flush, which now waits one cycle longer when it finds
openers queued, and when the queue is full or its head is too old, which never happens
within the estimator's budget. The age hold looks at the first head place only. An opener
behind it is younger, and an opener bound for an empty head reaches it within the five
cycles above, so at most five items pass meanwhile and the restore keeps its margin of
2^24 - 2^22 units.

Out of context (``NFOV_MAX = 3``, aim 120 MHz) the read stages take the worst path off
the EBR output. Before them it ran from the EBR output through the restore's carry chains
into the first head place.

===========================  =====  =====  ===  ===========================  ==============================
Version                      LUT4   FF     EBR  Fmax heap, seeds 1 to 4      Fmax static, seeds 1 to 4
                                                (MHz)                        (MHz)
===========================  =====  =====  ===  ===========================  ==============================
restore on the EBR output    1,660  1,177  8    73.4, 74.9, 74.9, 74.0       not placed, 75.7, not placed,
                                                                             not placed
two read stages              1,743  1,260  8    122.7, 135.9, 145.4, 143.7   141.5, 137.0, 136.7, 141.8
===========================  =====  =====  ===  ===========================  ==============================

The static placer did not converge on three seeds of the earlier version and was stopped
after 8,300 iterations.

The outcome counters are kept per frame half as well, in LUT RAM, for the monitors. An
opener counts in the half of its own frame, and a half is cleared when a boundary
commits into it. A count is written one cycle after its window closes, from registers
next to the LUT RAM.

List-mode framer
----------------

A prompt produced by a closing item is placed in the open packet before that item is
tested against the packet's 125-tick limit, so one cycle can close two packets. The
difference is signed 48-bit and a negative one never closes a packet. A full packet
closes at once. An open packet stays open while no data arrives.

The event queue holds 512 events in two EBR and the packet-header queue 64 packets. At
32 M prompts/s the backlog after the merge releases a 4.7 us hold peaks near 155
events, a margin of 3.3 before the lane buffers are counted. A prompt that finds either
queue full is dropped and counted.

The distributor hands whole packets to lanes 0, 1, 2, 3 in turn, one 57-bit word per
core cycle (a header with epoch, count and coarse time, or one event). The words cross
into the lane clock in one block RAM pair shared by the four lanes, 128 words per lane.
Each lane keeps its own write and read pointers, which cross in Gray code through
two-flop synchronizers. The core side writes one lane at a time, and a lane is full when
its Gray write pointer leads the synchronized read pointer by 128. On the lane side one
read port visits the lanes in turn and refills a lane's output register once it is
empty, so a lane waits at most six cycles for its next word against the twelve cycles
that the five characters of an event take. The routed delay of each pointer bit into
its first synchronizer flip-flop must stay below one period of the receiving clock
(8 ns on the lane side, 11.1 ns on the core side).

A pointer seen by the other side changes by one Gray step at a time, except when it is
cleared, and a cleared pointer reaches the other side only while that side ignores it.
A side stops as soon as its own reset is asserted or the other reset comes through a
two-flop synchronizer. It then takes no transfers, empties its output registers and holds
the synchronizers of the other side's pointers at zero. A side that sees the other reset
clears its pointers at once, because the other side is in reset. A side in its own reset
keeps its pointers and clears them in the eighth cycle of the reset. The other side has
stopped by then, within three of its own cycles.

============  ============================  ================  ======
Reset         Pointers cleared after        Other side stops  Margin
                                            within
============  ============================  ================  ======
core          8 core cycles, 88.9 ns        3 lane cycles,    64.9 ns
                                            24 ns
lane          8 lane cycles, 64 ns          3 core cycles,    30.7 ns
                                            33.3 ns
============  ============================  ================  ======

Every reset lasts at least 16 cycles of its own clock, so the other side stays stopped
until the cleared pointer has been stable for at least eight cycles. The testbench checks
every change of more than one bit in a pointer against the stop of the side that samples
it.

Each serializer sends two characters in every five lane cycles from its own one-hot
phase. A byte is chosen at the end of phase 4 or 1, folded into the CRC and looked up in
the code tables in the next cycle, precoded in the one after, and given its running
disparity at the end of phase 2 or 4. The pair of code groups then enters a 20-bit
register that leaves four bits per cycle through the ODDRX2F. A packet or an idle pair
starts only with the byte chosen at phase 4. A packet of odd count ends with its second
CRC byte at phase 4, so a D16.2 filler takes phase 1. The high CRC byte is chosen one
cycle after the last data byte was folded in for an odd count (fold at the end of phase
0, choice at the end of phase 1) and two cycles after it for an even count (phase 2,
then phase 4). The path from the CRC register to the byte register is timed as a single
cycle, like every other path in the flow, and the testbench measures both gaps. A lane
that needs an event that has not arrived (only after a core reset) ends the packet with
K28.5 D16.2 and raises its underrun flag.

A reset of either side ends the rotation epoch. The distributor drops the rest of a
packet it was handing over, waits until the crossing has been clear for 64 core cycles,
and starts the new epoch at lane 0. Old packets end within about ten characters of the
clear (two events and the CRC), well inside the 0.71 us wait. The epoch register is kept
through a core reset and starts at zero at configuration.

The epoch number advances at the end of the wait only if a packet of the ending epoch was
sent whole. Each serializer flips a toggle in the cycle in which the last bits of a
packet's second CRC byte enter its serial register. That is two cycles after their pair
was loaded when the byte is the first of the pair, and four cycles after when it is the
second. The toggles are kept through a lane reset, so a reset makes no edge, and they cross
to the core through two-flop synchronizers. An edge from any lane marks the epoch as sent.
An edge during the wait belongs to the old epoch, because old packets have ended and been
counted well inside it. The wait lasts at least 0.89 us (16 reset cycles and 64 after the
clear), and the latest edge seen in the testbench came 222 ns after the wait began. The
testbench checks that every edge outside the wait comes from a packet of the epoch in
force.

A reset before the toggle's cycle clears the serial register before the bits enter it, so
a packet received whole has always been counted and its number is never used again. A
lane reset in the cycles in which the last bits are inside the ODDRX2F can cut a packet
that was counted, and that epoch's number is then skipped. A testbench sweep of a lane
reset over the end of 48 packets, of one and two events, skips a number at 3 or 4 of the
48 steps in simulation and never keeps a number whose packet was received. A sweep of a
core reset over 32 points of a two-event packet skips none, because a core reset cuts a
packet only at an event that has not reached the serializer.

The list-mode output was synthesized alone (``make -C tb/listmode area timing``), with a
fabric stand-in for the ODDRX2F, which nextpnr places only at a pin. The framer with its
queues, the crossing and one serializer are also synthesized alone, and the glue row is
what the whole leaves over their sum (synchronizers, gearing stand-ins and logic that is
optimized across the part boundaries).

=========================  =======  ===  ==========================================
Part                       LUT4     EBR  Fmax, seeds 1 to 4 (MHz)
=========================  =======  ===  ==========================================
framer and queues          1,088    4    core 139.4, 135.8, 139.1, 140.5 (aim 120)
crossing                   291      2    lane, with the serializers
four serializers           1,028    0    lane 172.6, 176.9, 176.1, 169.1 (aim 167)
glue                       12       0
list-mode output           2,419    6    budget 2,500 LUT4 and 8 EBR
=========================  =======  ===  ==========================================

Both clocks meet their aims on all four seeds. The lane side's longest path is the
six-bit code table behind the byte register, which on seed 4 has 1.2 ns of routing in
its first net.

Ethernet
--------

The Ethernet unit answers ARP for its IPv4 address and serves one UDP port with register
reads and writes, histogram readout and the readout acknowledge. It sends the UDP
checksum as zero and ignores the checksum of received datagrams, since the frame check
sequence covers both. One request is served at a time, one more may wait, and a third
arriving meanwhile is dropped and counted. The unit itself refuses an acknowledge of the
half that its readout in progress reads, so the histogram side never sees it and never
clears a half under readout. A register request repeating the sequence number, opcode,
address and data of the last one that succeeded is answered from memory without a second
bus access, so hosts must change the sequence number on every new request.

The transmitter reads the datagram buffer three cycles ahead of a payload word, through
a register behind the buffer's own two. The block RAM is mapped without its output
register, so its 4.3 ns clock-to-output leaves too little of an eth_tx cycle for the
route to the far side of the unit.

=======================  ================================  =================================
Clock                    Fmax, seeds 1 to 4 (MHz)          Aim
=======================  ================================  =================================
eth_tx                   173.9, 173.9, 168.0, 172.8        167
eth_rx                   227.8, 227.9, 227.0, 243.1        167
core side                234.4, 255.2, 229.7, 226.4        120
=======================  ================================  =================================

The unit takes 3,409 LUT4 and one EBR against its budget of 3,500 LUTs and 8 EBR.

Delay line and estimator
------------------------

The delay line is 8,192 entries of 36 bits in 16 EBR (module, block and a 25-bit stamp).
Input stalls if the oldest entry ages past 2^23 units, and a full line drops singles and
counts them rather than stalling the merged stream. The estimator compares each opener
against a short buffer of delayed singles in four comparison slots, one opener and one
delayed single per cycle at most. It needs a lower bound on the key of every opener
not yet delivered (the coincidence front, which includes the openers still queued
between the units) to release delayed singles through long stretches without openers.
Both units carry a segment bit that toggles at every flush, so the two sides of a full
outage are never compared. Besides ``openers`` and ``openers_empty_delayed`` the estimator
counts the increments it sends per frame half, by the half of the increment.

The comparison is pipelined so that each cycle's decision starts from registers. Every
single in the slots, and the single waiting in front of them, carries its relation
(before the opener, beyond its interval, inside its own delayed window) to the opener
under evaluation and to the next opener. A single entering that waiting register is
related to the three openers that can hold those places a cycle later, the third being
the head of the opener queue, which is kept in its own register. The end of the prefix of
slots before the opener, and the verdict it allows, are computed a cycle ahead for each
combination of slot shift and opener advance. The clear and interval verdicts are split
into the part that waits on a single still to come and the part that does not, and the
second part is registered a cycle ahead for the opener that moves in and for the one that
stays. The held opener's fence test is registered the same way, as the AND of the fence
flag and the opener's boundary flag, and the opener queue forms its count for both
outcomes of the pop, so the evaluation only selects one. A single still in the input
stage has no relations yet, so an opener that depends on it waits until it reaches the
waiting register. Key order is taken from one 36-bit subtraction of ``{stamp, module}``,
which differs from the two-step rule only for stamps exactly 2^31 apart.

Three flags are older than the cycle that uses them. The flag that hides late singles
from an early opener is two cycles old, which is exact because a late single reaches the
slots many cycles after the crossing, when the flag no longer changes. The fence's
boundary test for an opener not yet held uses a registered time and is two cycles old,
which can only delay the fence. The read pipeline of the delay line works with the frame
bus of the previous cycle, so it acts on each settings change one cycle after the frame
controller makes it, and finds the change with a registered compare. The release compare
of the line's head is made a cycle ahead against the next live key and is exact. The
testbench checks every relation and flag computed ahead against its value recomputed in
the cycle that uses it.

The output counters advance one cycle after their handshakes. A bank queue reports room
without counting the push of the same cycle, so it holds 15 of its 16 entries.

The parity fence is sent once every opener before the boundary has been evaluated. A
fence carries the closing frame's number in its address field, so a bank recognises and
ignores a repeated fence. The estimator sends the pending fence again after its own
reset and when an sram reset ends. Increments offered during an sram reset are dropped
and counted.

Delay sweep
-----------

The service image replaces the delay line and estimator with the delay sweep. It takes
the same merged stream, counts coincidences against delay for every accepted module pair
by the rule of *Delay sweep* in *Data formats and unit interfaces*, and sends its
increments and parity fences to the eight histogram banks through bank queues of the
estimator's design. Histogram readout, acknowledge and clear are those of the clinical
image. On request it reads a closed half back, finds each pair's peak and solves for the
module delays.

=================  ==============================================  ======================
Part               Function                                        Memory
=================  ==============================================  ======================
line               every single taken, ``{module, stamp}``         8,192 x 36, 16 EBR
live queue         singles waiting to be swept, with coarse time,  512 x 72, 2 EBR
                   half and ``nfov``
step tracker       ``k`` and ``D_k`` of each live single           registers
bounded queue      window bounds of the live singles decided       16 x 51, LUT RAM
window             the earlier singles near the live single        16 slots, prefetch
                                                                   in LUT RAM
match and emitter  accepted pairs, one increment per cycle         registers
output             eight bank queues, fences                       LUT RAM
analysis           readout of a half, peaks, solver                2 EBR (peak store)
=================  ==============================================  ======================

Every single that passes while the sweep runs is written to the line and to the live
queue in the same cycle. The input takes one merged item per core cycle and never waits
for the sweep, except at a flush (below). A single that finds the live queue full is
dropped from both and counted.

A live single becomes eligible once an item with a later time has been taken, or a
flush has been taken behind it. The step tracker then decides its step. A single whose
coarse time lies before ``origin`` is retired at once, unswept. Otherwise, if the coarse
time lies before the end of the current dwell it keeps ``k``, if it lies in the next
dwell ``k`` advances by one (modulo ``count``) and ``D_k`` by ``step`` (back to ``start``
after the last step), and beyond that ``k`` is found by one restoring division of
``c_a - origin`` by ``dwell``, whose quotient is reduced modulo ``count`` as its bits
appear (about 65 cycles). Only a gap of more than one dwell without singles needs it.
The window bounds are then ``lower = t_a - D_k - step`` (exclusive) and
``upper = t_a - D_k``.

Live singles are read into the step tracker through two read stages. A read is issued
only while the reads in flight, the decided single and the bounded queue together hold
fewer than 8 entries, so the tracker never waits for the match stage. A single that needs
the division drops the reads behind it, which are issued again once its step is known.

The window holds the earlier singles in line order. Each cycle the entry at its head
leaves when its time is not after ``lower`` of the live single in the match stage, and
the next line entry, read ahead through a short prefetch queue, enters when a slot is
free and its time is at most 2^12 fine units (128 ns) after the ``upper`` of the live
single in the match stage. The live single is matched once the next line entry lies after
its ``upper``, or the line has no unread entry. The slots are in time order, so the slots
after ``upper`` are the last ones of the window and have entered ahead for later live
singles. Such a slot is marked beyond when it enters. At each new live single of the same
step every mark is kept only while the slot lies after the new ``upper``, which a 14-bit
compare decides exactly because both times lie within 2^12 fine units of the old
``upper``. When the new ``upper`` is 2^12 or more after the old one, every mark is
cleared. Only the comparison with ``lower`` is made in full width for every slot, in
parallel with the acceptance test. The accepted slots are handed to the emitter, which sends one increment
per cycle in slot order while the next live single is prepared. An entry that must enter
while all 16 slots hold singles inside the live single's window is dropped and counted as
a window overflow, one cycle after the window is first seen full.

When a live single's step differs from the window's, or the window has been ended by a
new generation, the window is emptied and the line is searched for the first entry after
the new ``lower``. The search is a binary search over the entries that may still be
needed, 13 probes of 3 cycles, and about 48 cycles with the refill of the window. The
entries searched are those written since the later of the start of the generation and
the first merged item of the epoch two before the present one, where an epoch is 2^28
fine units (8.4 ms) of merged time, and at most the last 8,191. The times searched are
therefore within 25 ms of each other and compare correctly modulo 2^32. If the oldest
retained entry is still after ``lower`` although the generation started earlier, entries
were overwritten and the search counts a line shortfall. A prefetch read of an entry
that has been overwritten counts the same way.

A flush starts a new generation. The input holds the flush item until every live single
of the old generation has been swept, so that one generation is in the sweep at a time,
and the line's entries before the flush are never searched again. The live singles of
the old generation are eligible at once. A new generation, from a flush or a start,
begins only while the sweep holds no single, and it ends the window, so the first single
of every generation searches the line.

Throughput
~~~~~~~~~~

At 4 M singles/s on every link the live stream carries ``R = 64 M/s``. A window of width
``step`` holds on average ``R x step`` singles of all modules and ``R_a x step`` of the
modules that a live single accepts, where ``R_a = (2 nfov + 1) x 4 M/s`` (28 M/s at
``nfov = 3`` and 44 M/s at 5). The match stage takes one live single per cycle and the
emitter one increment per cycle, so with ``n`` accepted singles in a window (Poisson,
mean ``R_a x step``) a live single occupies ``max(1, n)`` cycles, on average
``R_a x step + e^-(R_a x step)``. Each entry enters and leaves the window once per step
search, at one of each per cycle. A step search costs about 48 cycles once per dwell.

The entries that a live single needs beyond those of the single before it are a Poisson
number of mean 1 at any delay above a few hundred fine units. If entries could enter only
up to the next live single's ``upper``, two or more of them would hold the match for a
cycle each. A cycle count of that rule gives 1.37 cycles per live single, and with the
step searches 1.44 against the 1.41 that 64 M/s allows at 90 MHz. Entering up to 2^12
fine units ahead (about eight singles) takes the enters off the match, at 1.03 cycles per
live single by the same count. The steady runs of the sweep testbench (``make -C
tb/sweep steady``) feed 200,000 singles at 64 M/s at data time, a fifth of them in true
pairs in some runs, and see a live queue peak of 55 to 130 entries of 512 at ``nfov = 3``
and 5, where the next-single rule filled the queue and lost up to 211 singles in 3 ms.
With two thirds of the singles in pairs at ``nfov = 5`` and ``step`` = 512 the peak
reaches 512 in some runs, so such a stream lies outside the guarantee.

=====================================  ===========================  ===========================
Figure at 64 M/s, ``step`` = 512,      ``nfov = 3``                 ``nfov = 5``
``dwell`` = 1,250
=====================================  ===========================  ===========================
singles in a window, all modules       1.02                         1.02
accepted singles in a window           0.45                         0.70
match cycles per live single           1.09                         1.20
match cycles                           69.6 M/s                     76.7 M/s
step searches (48 cycles per 10 us)    4.8 M cycles/s               4.8 M cycles/s
total against 90 M cycles/s            74.4 M/s, margin 1.21        81.5 M/s, margin 1.10
increments against 80 M/s (SRAM)       28.7 M/s, margin 2.8         45.1 M/s, margin 1.77
line and window reads                  64 M/s, margin 1.41          64 M/s, margin 1.41
=====================================  ===========================  ===========================

The worst window occupancy is set by the Poisson tail, since stamps are not spaced by
any rule. At ``step`` = 512 the mean is 1.02 singles and a window holds more than 16
with probability 1.6 x 10^-15, once in 113 days at 64 M/s. At ``step`` = 256 it is once
in 25,000 years. The bank choice spreads a step's pairs over the eight banks by the
first module (each bank takes 2 nfov + 1 of the pairs), so at equal module rates each
bank takes an eighth of the increments, 5.6 M/s at ``nfov = 5`` against the 10 M/s of a
bank.

The line must hold every single within ``D_k + step`` of the oldest live single still
waiting, plus the singles behind it in the live queue. With
``start + count x step <= 2^21`` (65.5 us) that is 65.5 us x 90 M/s + 512 = 6,410
entries at the merge's highest output rate, against 8,191, a margin of 1.28.

The sweep is therefore guaranteed without loss at 64 M singles/s with up to a fifth of
the singles in true pairs, for ``step`` up to 512 fine units (16 ns), ``dwell`` of at
least 1,250 coarse ticks (10 us) and ``start + count x step`` up to 2^21 fine units, at
any ``nfov`` up to 5. Larger steps
and shorter dwells are accepted and run exactly while the load allows; every single
or pair lost beyond them is counted (live queue full, window overflow, line
shortfall), and each loss flags the frames taking data invalid, as an estimator overflow
does. A larger step does not shrink any rate. At ``step`` = 768 and ``nfov = 5`` the match
stage alone needs 89.8 M cycles/s.

Frames and fences
~~~~~~~~~~~~~~~~~

A single takes the half and ``nfov`` of its own frame from the frame bus as it enters
the sweep, as coincidence does, and its increments go to that half. While a boundary is
armed, the sweep sends the parity fence behind the last increment of the old half once
an item not older than the boundary has entered and no single of the old half is left
in the live queue, the step tracker, the match stage or the emitter. It then raises
``boundary_passed`` for the frame controller. Fences are sent whether or not the sweep
runs. The fence after an sram reset and the increments dropped during one follow the
estimator's rules, and after a core reset the sweep sends the pending fence again to
every bank before any increment, as the estimator does, because the reset empties the
bank queues that may hold it.

The analysis needs the conditions under which a half was taken, so the sweep keeps a
log of each half. A half is open from the commit of its frame (``armed`` rising, into
the half opposite ``parity_before``) until the boundary that ends the frame retires.
The half ``parity_before`` is always open, and the other half also while a boundary is
armed. At the commit the log of the new half takes the following, and it is kept
through a core reset.

==================  ====================================================================
Log field           Value
==================  ====================================================================
settings            ``start``, ``step``, ``count``, ``dwell`` and ``origin`` in force
frame start         the committed boundary, 48-bit coarse time, which starts the frame
offsets             the offset in effect of every module in conditioning (0x02001 + 16 m)
interrupted         1 when the run bit is 0 at the commit
lost                0
offset changed      0 for every module
==================  ====================================================================

While a half is open, a start or a stop sets its interrupted bit, a loss of the sweep
(live queue full, window overflow or line shortfall) sets its lost bit, and a change of
the offset in effect of module ``m`` sets its offset-changed bit of ``m``. An analysis of
a half whose lost bit is set reports the half invalid (flag bit 0 and result 4), as it
does for an invalid header. No single of a
frame is conditioned before its commit, because the frame controller commits at least
2^23 fine units ahead of the newest time, and none is swept after the retire of its
boundary, so the log covers every single of the half. A setting can change only while
the sweep is stopped, so a half whose settings changed while it was open is always
interrupted. After the board reset both logs hold the default settings, zero offsets,
no frame start and the interrupted bit set.

Start, stop and resets
~~~~~~~~~~~~~~~~~~~~~~

A start checks the settings and is refused when ``count`` is 0 or above 2,048, ``step``
or ``dwell`` is 0, or ``start + (count - 1) x step`` exceeds 2^21 - 1 (the product is
formed by shift and add over 11 cycles). A start is also refused while singles of the
previous run are still being swept, and when its check ends during a core reset. An
accepted start begins a new generation with an empty line and takes singles from the next
merged item on. A stop takes no singles from
the next merged item on and sweeps those already taken. The step tracker starts again
at every start. A settings write is ignored and counted while the sweep runs, while it
is busy with singles taken before a stop, and while a start is being checked, so the
singles of a run are swept with exactly the settings that their run started with.

A core reset clears the line, the live queue, the window, the emitter and the bank
queues, and ends an analysis in progress, which reports incomplete. The settings, the
run state, the half logs and the results of the last analysis are kept. The first item
after the reset starts a new generation.

Peak finder
~~~~~~~~~~~

An analysis of half ``h`` takes the settings from the log of ``h`` and the significance
``z`` and reference module from their registers when it starts. It reads the half back
through the readout port of the histogram unit, which it shares with the Ethernet unit
one request at a time. It reads pairs 0 to ``pair_count(NFOV_MAX) - 1`` in turn, for
each pair the bins of sign 0 and then of sign 1, steps 0 to ``count - 1``, in requests
of up to 256 bins. Bins of pairs that the frame's ``nfov`` does not accept are zero, so
their peaks are not valid. If the header of a request does not report the half
complete, the analysis ends with the result not ready. A request whose bins stop short
(an Ethernet reset discards them) is sent again. The invalid and extended flags of
every header are gathered, and the end boundary of the frame is taken from the header.

The peak of a pair is the bin of highest count ``P`` in the order of rising difference
``t_second - t_first``: sign 0 from step ``count - 1`` down to 0, then sign 1 from step 0
up. A tie goes to the bin first in that order. Randoms fill every bin of a pair, so a
peak is accepted only when it stands out of the pair's own background. With ``N = 2
count`` bins, their sum ``S`` (exact, at most 44 bits), ``M = N - 1`` and ``B = S - P``
(the other bins), the excess is ``E = P M - B`` and the spread ``V = M (B + M)``. The
observed significance is 0 when ``E <= 0``, and otherwise the largest ``z'`` of 0 to 15
with ``E^2 >= z'^2 V``. The pair is valid when ``E > 0`` and the observed significance
is at least ``z``. With the background ``b = B / M`` the test reads
``P - b >= z' sqrt(b + 1)``, and the added 1 keeps it from accepting a few counts over an
empty background.

============  =================================================================
Result        Value
============  =================================================================
valid         1 when the peak passes the significance test
significance  the observed significance, 0 to 15
sign, step    the peak bin
count         ``P``
delta         ``m = start + step x step_setting + floor(step_setting / 2)`` in
              fine units, ``delta = -m`` for sign 0 and ``+m`` for sign 1; it
              estimates ``t_second - t_first`` of the pair's true coincidences
============  =================================================================

A pair whose bins are all zero reads every field as zero. A pair that fails the test
keeps its peak fields, so the host can see how close it came. ``|delta|`` is below
3 x 2^20, a 23-bit signed number.

The threshold follows from the largest bin of ``N`` bins of pure randoms. The rule was
evaluated with exact Poisson tails over backgrounds of 0.01 to 20,000 per bin
(``make -C tb/sweep odds``), with the background taken as known, which the ``N - 1``
other bins make nearly exact.

======  ===================================  ===================================
``z``   false valid per pair, 128 bins       false valid per pair, 4,096 bins
======  ===================================  ===================================
6       8.6 x 10^-5 (7.5 x 10^-3 in 88)      2.7 x 10^-3 (0.21 in 88)
7       2.9 x 10^-6 (2.5 x 10^-4 in 88)      9.2 x 10^-5 (8.1 x 10^-3 in 88)
8       8.1 x 10^-8 (7.1 x 10^-6 in 88)      2.6 x 10^-6 (2.3 x 10^-4 in 88)
======  ===================================  ===================================

The worst background lies near 2 to 3 counts per bin in every row. The default is
``z = 8``, which keeps an analysis of 88 pairs free of a false valid pair with odds
above 4,000 to 1 at the largest ``count``. The cost is exposure. At 4 M singles/s on
each module a 16 ns bin collects 0.256 randoms per us of step exposure, and 10% of the
singles in trues spread over 40 pairs put 0.08 trues per us into the peak bin of each.
At ``count = 64`` the odds of a missed valid pair are then as follows.

==========  ==========  =====  =========  ===========================  ===========================
Frame       Randoms     Trues  Threshold  Missed, trues in one bin     Missed, split over two bins
==========  ==========  =====  =========  ===========================  ===========================
20 ms       80          25     152        1.0                          1.0
200 ms      800         250    1,027      0.23                         1.0
400 ms      1,600       500    1,921      3.6 x 10^-5                  0.95
1 s         4,000       1,250  4,507      3.6 x 10^-26                 0.040
2 s         8,000       2,500  8,716      2.6 x 10^-72                 1.0 x 10^-8
==========  ==========  =====  =========  ===========================  ===========================

Such weak pairs therefore need frames of a few seconds, or a lower ``z`` where the
count is small, and a pair that fails the test is not used rather than taken from noise.

Every step of a half must have the same exposure, since the peak is found on raw
counts. An interval of exactly ``n`` step cycles (``C = count x dwell`` coarse ticks)
gives every step ``n`` dwells wherever it begins, so the analysis checks that the
frame, from the start in the half's log to the end boundary in the header, spans a
whole number of cycles from at or after ``origin``. The exposure is equal when the log
holds a frame start ``T_s``, the end ``T_e`` is after it, ``C`` is not 0,
``(T_e - T_s) mod C = 0`` and ``origin <= T_s``. The number of cycles
``floor((T_e - T_s) / C)`` is reported, saturated at 2^32 - 1, or 0 when the start is
not logged, the end is not after it, or ``C`` is 0. A frame length (0x00100) that is a
multiple of ``C`` keeps every frame whole, extended frames included, but frame 0, which
starts at the first item of the acquisition, has no logged start and is always
unequal. The default frame of 2,500,000 ticks and ``count x dwell`` of 1,875,000 ticks
(1,500 steps of 10 us) fail the check, because 500 steps would get two dwells.

An analysis ends with result 1 when the half is clean and with result 4 when it is
flagged: its headers reported it invalid (a loss in the sweep, a core reset or an sram
reset while it was taken or read), its log is interrupted, or its exposure is unequal.
A flagged analysis still finds the peaks and solves, but no module reads solved. The
analysis status reports the four flags (invalid, extended, interrupted, unequal
exposure), and an extended frame alone does not flag the half.

The peak store holds two banks of one word per pair. An analysis writes the bank that
the registers do not show, and the solver's results are likewise kept in a working
copy. The bank and every published result (peaks, ``x``, connectivity, the logged
offsets and offset changes, convergence, sweeps, frame number, flags and cycles) switch
in the cycle in which the result is set. An analysis that ends with result 2 or 3
leaves the previous result whole.

Offset solver
~~~~~~~~~~~~~

The solver finds module delays ``x`` with ``x_r = 0`` for the reference module ``r``
that fit ``x_second - x_first = delta`` over the used pairs in the least-squares sense,
by Gauss-Seidel sweeps over the normal equations in integer arithmetic. A pair is used
when it is valid and neither of its modules has its offset-changed bit set in the log.
Values of ``x`` are 36-bit signed numbers in units of 2^-8 fine units. The result is
bit for bit the following, where the partners of module ``m`` are taken in the order
``n = (m + 8 - NFOV_MAX + i) mod 16``, ``i`` = 0 to 2 ``NFOV_MAX``, and
``t_mn = x_n + 256 delta_p`` when ``m`` is the second module of pair ``p`` of ``m`` and
``n``, and ``x_n - 256 delta_p`` when it is the first.

1. Every ``x_m`` starts at 0. The reference has level 0. In round ``k`` = 1, 2, ...
   every module without a level takes, from the first of its partners ``n`` in partner
   order whose pair is used and whose level is below ``k``, level ``k`` and
   ``x_m = t_mn``. The rounds end with the first round that assigns no level. A module
   with a level is connected, and ``deg_m`` is the number of used pairs of module ``m``
   (0 to 2 ``NFOV_MAX`` + 1).
2. A sweep updates every connected module other than the reference in rising order,
   each with the values already updated in the sweep:
   ``x_m = floor((2 s_m + deg_m) / (2 deg_m))`` with ``s_m`` the sum of ``t_mn`` over the
   used pairs of ``m``, that is ``s_m / deg_m`` rounded to the nearest, halves up.
   ``s_m`` fits in 40 bits.
3. The solve ends after the first sweep in which no ``x_m`` changed by more than 1, or
   after 4,096 sweeps, in which case it has not converged. With no connected module
   besides the reference no sweep runs and the solve has converged.
4. The delay of a connected module is ``round_m = floor((x_m + 128) / 256)`` fine units,
   and 0 for a module that is not connected. Its solved offset is ``o_m - round_m``,
   where ``o_m`` is the offset in effect that the half's log holds.

The status of each module is the first that applies of the following, and only status
0 makes the solved offset ``o_m - round_m``. Every other status reads ``o_m``, so
writing every solved offset back leaves such a module unchanged.

======  ===================================================================
Status  Condition
======  ===================================================================
6       the half is flagged (result 4)
5       the module's offset in effect changed while the half was open
1       not connected, and no used pair
2       not connected to the reference
3       the solve did not converge
4       ``o_m - round_m`` outside -32,768 to 32,767
0       solved
======  ===================================================================

The reference is a register (0x05016, module 0 after the board reset) rather than the
lowest module of each connected part. One anchor per solve puts every solved offset on
one time base, so the offsets written back keep every accepted pair aligned. Parts
anchored each at their own lowest module would be shifted against each other by
arbitrary amounts, which a later, wider ``nfov`` would turn into misaligned pairs. When
module 0 has no used pair, every other module reads status 2 and the host repeats the
analysis with another reference, which a second read of the same half allows.

The tree of step 1 is exact on the pairs of the tree, so the sweeps only share out the
residuals of the cycles of used pairs, and the number of sweeps grows with the
logarithm of those residuals, not of the delays. Without the tree start, the chain 0,
10, 1, 7, 14, 5, 8, 13, 4, 11, 15, 3, 12, 2, 6, 9 (a Gauss-Seidel spectral radius of
0.9891) needed 1,014 sweeps from delays of 30,000 fine units and did not converge from
33,661. With it the chain converges in one sweep at any delay. The slowest graphs are
long chains with a few pairs closing cycles against them. The reference
(``tb/sweep/solver_reference.py --check``) runs 3,000 random pair sets (``nfov`` 1 to
5, 20 to 100% of the pairs valid, planted delays up to 3,000 fine units, deltas off by
up to 40), the chain above at 30,000 and 33,661 fine units and at the largest delay,
3,000 chains of 15 pairs with up to three closing pairs whose residuals all point the
same way (half a 512 step per pair, and 393,216 fine units per pair), and a pair set
without module 0 solved against module 3. Every set converged. The random sets took at
most 219 sweeps and came within one fine unit of the double-precision least-squares
solve, the chain converged in one sweep with no error at every delay, and the slowest
chain with closing pairs took 584 sweeps at half a step per pair and 1,389 at the
largest residuals, so the limit of 4,096 sweeps leaves a margin of 2.9.

From the tree start every ``|x|`` is bounded by the path sums of ``delta`` over at most
15 pairs, below ``15 x 3 x 2^20 x 256 < 2^33.5`` units, and each update is a rounded
mean of such terms, so 36 bits hold ``x`` and 40 bits hold ``s_m`` without saturation.

The tree takes at most 16 rounds of 16 modules, each partner read from the peak store
in two cycles, about 6,000 core cycles. Each module update reads its 2 ``NFOV_MAX`` + 1
partners at two cycles each, divides in place in 48 cycles and takes 3 more, 65 cycles
at ``NFOV_MAX = 3``. A sweep of 15 connected modules therefore takes 977 core cycles
(10.9 us) at ``NFOV_MAX = 3`` and 1,097 at ``NFOV_MAX = 5``, and the longest solve of
4,096 sweeps about 50 ms.
The exposure check shares the same divider. The significance test takes about 130 cycles per pair in one shift-and-add
multiplier, 11,000 cycles for 88 pairs.

The delays ``x`` and the offset copies are held in LUT RAM of two banks, like the peak
store. The analysis works in the bank that is not published, and the publication switches
the banks. In the 16 cycles after the start, the work bank's delays are cleared and its
offset copies are taken from the analysed half's log, one module per cycle. A commit of
the same half's next frame within those 16 cycles may or may not be seen. The register
reads take the banks' one read port ahead of the solver, which waits for it.

Area
~~~~

===============================================  ==========  ========  ===========
Unit                                             LUT4        EBR       Multipliers
===============================================  ==========  ========  ===========
delay line and estimator (budget of the row)     6,500       20        0
delay sweep, out of context                      9,778       20        0
===============================================  ==========  ========  ===========

The unit does not fit its row. The out-of-context figure is the flat synthesis placed by
``make -C tb/sweep timing``. The parts below are from a synthesis that keeps the
hierarchy (``make -C tb/sweep area``), which comes out about 100 LUT4 higher because no
logic is shared across the parts.

=========================================================  ==========  ========
Part                                                       LUT4        EBR
=========================================================  ==========  ========
engine: line, live queue, step tracker, bounded queue,     3,260       18
window, emitter
divider of the step tracker                                129         0
analysis: readout, peak finder with significance test,     4,479       2
half logs, solver, exposure check, peak store
registers, input, fences, counters                         1,071       0
input skid buffer                                          90          0
bank queues (8)                                            592         0
output staging                                             198         0
readout arbiter                                            78          0
=========================================================  ==========  ========

The comparison of each of the 16 slots with ``lower`` is a 32-bit carry chain, 512 LUT4
in all, and the look-ahead of the window adds about 330 for the 14-bit compare of every
slot's beyond mark. In the analysis, synthesis of the part with single features removed
attributes about 1,190 LUT4 to the significance test (the 96-bit shift-and-add product,
its operand multiplexers and the 90-bit compare), 440 to the copy of the logged offsets
into the work bank (a 32-to-1 multiplexer of 16 bits), 340 to the per-cycle compare of
the 16 offsets in effect, 210 to the copy of the half log and 320 to the multiplexer of
the register words. The step tracker's five 48-bit carry chains take about 240, the
multiplexer of the sweep registers about 400, and the ten 32-bit counters 320.

Frame controller
----------------

The controller observes the merged stream one cycle late, from registers, so the newest
time and the first item of frame 0 are taken a cycle after the item leaves the merge.
A boundary is armed only within 2^30 units of the newest time, and commits only when the
histogram unit reports the next half free (``swap_ready``), its ``current_half`` agrees
with the frame bus, and the newest time is at least 2^23 units before the boundary.
Otherwise the boundary moves on by one frame length and the frame is flagged extended.
The gate drops after 2^16 quiet cycles. A committed boundary retires only after the
estimator has passed it and the histogram unit has taken the fence, which also holds
``boundary_time`` and ``boundary_extended`` stable until the histogram unit has sampled
them. Settings are clamped at the register, on the whole written word: ``tau`` to 512
units, ``delay`` to 1,600,000 units, ``nfov`` to ``NFOV_MAX``, and ``e_low`` and
``e_high`` to 1023.

A core reset or an estimator overflow flags the frame in progress invalid. Between a
commit and its retire it flags the next frame as well, but only once a single at or after
the committed boundary has entered a conditioning lane, because no single of that frame
can be lost before. Each lane reports such a single in its first stage, with its
corrected time, and in its last stage, where the gate may hold it at the commit, and the
controller keeps the report until the next commit. Markers carry no counts and are not
reported.

While ``acquire`` is low a setting is in force at once, and the first item after
``acquire`` is set starts frame 0, so frame 0 runs with the values written before
acquisition. The start cannot wait for the first item instead, because a running scanner
sends within about 75 us of the board reset, long before the host can write over UDP.
While ``acquire`` is high a write goes to the pending copy only. A commit copies the
pending copy into ``newer``, the settings of the frame that its boundary starts, and the
retire moves them into ``older``. A write made between a commit and its retire therefore
misses that boundary and takes effect at the next one, and a write in the cycle of a
commit counts as made after it. The rule as the host sees it is in *Interface*, requests
that meet. Items that pass before the first frame starts are processed with the settings
in force at the time and are counted in half 0.

Every conditioning lane registers the whole frame bus and decides its items against
that copy, so a lane sees each change of the bus one core cycle after the controller
makes it, with all fields together. The other units take the bus directly. A lane's
views are therefore the controller's states in the same order, and a lane decides an
item exactly as the present bus would in every case but the two that the commit margin
covers.

=========================  ===============================================================
Change of the bus          Items that the late view decides
=========================  ===============================================================
gate rises for ``B``       Items not older than ``B`` can still pass for one cycle. The
                           gate rises only while the newest merged time is more than 2^23
                           units (262 us) before ``B``, and a lane runs ahead of the merge
                           output by at most the merge hold and the lag limit (about
                           17 us), so no such item exists. The register adds 11 ns to a
                           margin that the unregistered bus needed as well.
commit                     As the bus would. The commit is decided in the gate state, at
                           least one cycle after the gate rose, so every view shows the
                           gate for at least one cycle before it shows ``armed``, and an
                           item not older than ``B`` waits for the armed view. Items older
                           than ``B`` take ``older`` and ``parity_before`` in both.
                           Downstream units see the commit a cycle before any item not
                           older than ``B`` leaves a lane.
postpone or new boundary   As the bus would. The held items pass with ``older`` a cycle
                           later.
retire                     Items not older than ``B`` as the bus would, because ``older``
                           takes ``newer`` and the half flips. Items older than ``B``
                           would differ, but the retire waits until the estimator has
                           passed ``B``, so no such item remains.
=========================  ===============================================================

While no boundary is armed, ``parity_before`` follows the histogram unit's current half
through a sampling register, and a lane counts its singles in the new half one cycle
later. This happens only when the histogram unit restarts, which flags the frame. A
setting written while ``acquire`` is low reaches the lanes one cycle after the other
units, well inside the register access itself.

The conditioning testbench checks that every item leaves a lane with a view equal to
the bus of the cycle before and never through that view's gate. The frame controller
testbench keeps a copy of the bus one cycle late and checks at every change, for stamps
within 3 units of the boundary, that the copy gives the decision of the present bus
outside the two cases above.

Histogram banks
---------------

Each SRAM port serves four banks on a fixed round of ten cycles. Phases 0 to 3 are the
read slots of banks 0 to 3, phases 5 to 8 their write slots, and phases 4 and 9 are
spares. Round ``r`` gives phase 4 to bank ``r mod 4`` and phase 9 to bank
``(r + 2) mod 4``. A write slot carries the oldest computed write-back, else a clear
write. In phase 8 the port decides what the next read slots and the spares around them
carry. If an initialized bank has an increment at its queue head or a readout read is
waiting, the read slots carry increments and readout reads (a read slot that its bank
leaves unused takes the readout read) and both spares stay idle. Otherwise the read slots
and the spares carry clear writes. A read and a write are therefore never on the data bus
in consecutive cycles (see *SRAM interface*). During a clear, increments wait up to 63
rounds (6.3 us) until every bank of the port has one, so that few rounds give their read
slots and spares to reads. Once the wait has run out, every round reads until no
increment waits. A port serves 40 M increments/s with every bank busy and a single hot
bank 10 M/s, and while nothing waits a clear pass writes one word per cycle.

The read latency is 10 sram cycles, one round, from a bank's decision to the data back
at the bank (bank access register, port access register, output register, two device
stages, input register, retiming register, two delay registers, receive register). The
delay registers bring the data back in the bank's next read slot. The device stages
count from the edge that takes the address, one cycle after the address leaves the
output register, which holds only with the clock phase of *SRAM interface* below. The
in-flight table holds 2 entries. An entry stays in the table 5 cycles after its write is
issued, until the read issued one round before its write has returned, and a read
returning for a bin with an entry in the table takes the entry's count (forwarding). The
design never relies on the SRAM returning a word written in the same pipeline window.

A bank chooses its write-back in the cycle before its write slot, and in the cycle before
its read slot the entry that returning read data updates, with its forwarding decision,
and the free entry that an increment takes, and registers them. The table cannot change
in either cycle, apart from the hold counts, because read data returns and entries are
taken and retired only in the read slot and written back only in the write slot. The
free entry is found from the hold counts as they will be in the read slot, so each
choice is the one that the slot itself would make. A reset in between only frees
entries. The histogram testbench asserts this in every slot outside a reset.

Each increment queue and each readout queue ends in an output register with a spare
word, so that neither the bank's pop nor the readout merge reaches into an async FIFO's
read logic. The readout scan fills a spare address register ahead of the read that
waits for a free read slot, which limits a port to one readout read in two cycles, so
two in each round of four consecutive read slots. That is 20 M words/s per device
against the 13.75 M/s of a 110 MB/s readout. The port of the next bin in the merge is kept in a register, and
fences entering the increment queues are registered once more before the controller
sees them. The readout words leave the controller through an output register with a
spare as well, so the Ethernet unit's ready reaches only those two registers, and the
chunk tag of a request moves in the cycle after the request is taken. The controller
sees the sram reset one cycle late, from a register, so a readout request taken in the
first cycle of an sram reset fares like one taken just before it. None of these stages
changes the protocol or the read latency.

The unit spans both SRAM sides, so its core logic takes twelve copies of the core reset,
each loaded from the domain reset in the same cycle as the other units' copies. There is
one for the write side of each increment queue, one for the core side of each port (the
command crossing, the readout queue and its output register), one for the controller and
its registers, and one for the core reset term of ``sram_in_reset``. That flag stays an
OR of register outputs and is not registered itself, because an increment offered in the
first cycle of a queue flush must be dropped and counted, and a flag one cycle late would
let it into a bank queue instead.

A bank that takes a fence drains its old-parity entries and then reports ready. The old
half opens for readout when all eight banks are ready. The clear pass starts only after
the host acknowledges the frame by number, and a bank reports its half clear only after
its last clear write has landed. The swap state (current half, the fence or clear still
owed, the per-bank half states and the last fence's frame number) is cleared only by the
board reset, so a core or sram reset neither loses a fence nor blocks the next swap.
A half is flagged invalid as *Resets* states. The frame that a committed boundary starts
gets its half only at the fence, so a core reset before the fence is kept for it while
the frame controller reports that a single of that frame has entered conditioning
(``newer_exposed``), which is the condition of its own log.
After the board reset both halves are cleared before the first increment, because the
SRAM contents at power-up are random.

SRAM interface
--------------

Each SRAM port drives its device from registers in the I/O cells, all on the sram
clock. Address, chip enable, write enable, write data and the data output enable leave
from output registers, and read data is taken by input registers. The clock pin is
driven by an ODDRX1F from the second output of the lower-right PLL (CLKOS), which runs
2.5 ns (90 degrees) ahead of the sram clock: CLKOP is set to CPHASE 2 and CLKOS to
CPHASE 0 and FPHASE 4 of the 600 MHz VCO (``SRAM_SHIFT_CPHASE``, ``SRAM_SHIFT_FPHASE`` of
``clock_reset``). A word that leaves on one edge is therefore taken by the device 7.5 ns
later, and read data comes back to the input registers three cycles after its address
left. Since the clock pin and the other pins share the I/O register delay and a similar
trace, only their skew matters at the device, while the read capture sees the whole
round trip.

The budget below uses these figures. Every one is assumed: the FPGA figures stand for a
-8 device with LVCMOS25 outputs on a primary clock, and the SRAM figures for a
pipelined ZBT device of a 133 MHz grade.

==================================================  ==================
Figure (assumed)                                    Value
==================================================  ==================
FPGA output register clock to pin                   3.0 to 5.5 ns
skew between the pins of one port, clock included   0.5 ns
phase offset between two outputs of one PLL         0.2 ns
FPGA input register setup and hold at the pin       0.5 ns and 1.5 ns
board flight, each way (50 to 100 mm)               0.3 to 0.7 ns
SRAM clock to data (tCD)                            4.2 ns maximum
SRAM output hold (tOH)                              1.5 ns minimum
SRAM clock to low impedance and to high impedance   1.5 ns minimum, 3.5 ns maximum
SRAM input setup and hold                           1.5 ns and 0.5 ns
==================================================  ==================

With the period T = 10 ns, the lead L = 2.5 ns and the pin skew s = 0.7 ns (pins and PLL
outputs), the margins are:

==========================================  ======================================  ======
Check                                       Arithmetic (ns)                         Result
==========================================  ======================================  ======
command and write data setup at the SRAM    T - L - s - 1.5 = 10 - 2.5 - 0.7 - 1.5  5.3 ns
command and write data hold at the SRAM     L - s - 0.5 = 2.5 - 0.7 - 0.5           1.3 ns
read data setup at the input register,      3T - (2T - L + 5.5 + 2 x 0.7 + 4.2)     0.7 ns
slow corner                                 - 0.5 - 0.2 = 30 - 28.6 - 0.7
read data hold at the input register,       (3T - L + 3.0 + 2 x 0.3 + 1.5) - 3T     0.9 ns
fast corner                                 - 1.5 - 0.2 = 2.6 - 1.7
bus gap, read, idle cycle, write            T - (3.5 - L + s) = 10 - 1.7            8.3 ns
bus gap, write, idle cycle, read            T - (L - 1.5 + s) = 10 - 1.7            8.3 ns
==========================================  ======================================  ======

The two capture margins trade against each other one for one as L moves, and their sum
(1.6 ns) is the read data window less the spread of the FPGA output delay and of the
flights. The lead is the FPHASE step nearest their balance, and it also keeps the device
hold above 1 ns. Without an idle cycle the two ends would drive the data bus together
for 3.5 - L + s and L - 1.5 + s, 1.7 ns each at L = 2.5 ns, which add up to the device's
2.0 ns between low and high impedance plus twice the skew. The port therefore never
turns the bus in consecutive cycles (*Histogram banks*), and the histogram testbench
checks at the pins that every turn has its idle cycle. With no lead at all the device would take each command at the
same moment as the pins change (a hold race), which in simulation showed as read data
one cycle early.

In simulation the FPGA side has no pin delays, so the SRAM model (``sim/sram/zbt_sram.sv``)
moves its read data by a nominal round trip of 5.25 ns (output delay 4.25 ns and two
flights of 0.5 ns). It uses the device figures of the table, leaving capture margins of
3.05 ns and 4.25 ns, checks setup and hold of every command and write word at its pins,
and stores or returns an unknown word for one that misses them. The histogram testbench
takes its clocks from ``clock_reset``, so it sees the same phase as the board, and checks
that every read returning to a bank or the reader carries the word the device read.

Time-order merge
----------------

A lane's view is the time of its head register, which holds only timed items and keeps
its time after the head has left, so the view is the head if present, else the last
item passed or dropped. A node keeps its view in its head register too: with no item
held, the register takes the older input every cycle, as a bound and not as an item.
One 36-bit subtraction orders two keys, which is exact while their times differ by less
than 2^31 units. A lane takes a new item in the cycle its head is popped, so it turns
over every second cycle (45 M items/s against at most 5 M/s on a link). The two lower
tree levels hold one item per node and nodes 2 and 3 two. Node 1 holds one item and
takes the next in the cycle that the root register takes its item, so the root emits up
to one item per cycle.

The root register holds the next item to leave, together with its lane's rejoin state
and its order against the last key emitted. Both are taken when the item is loaded, as
they will stand once it is at the root, so that the pop reads only registers. A pop of
the same lane in the loading cycle is passed on directly. A loss of a rejoining lane is
not: in the cycle after such a loss a marked item waits at the root while its state
takes the loss. The merge testbench checks at every pop that the decision equals the one
taken from the state of that cycle, and a directed phase loses a lane in the cycle
before its join marker would leave.

The merge output holds two items, the one presented on ``merged_valid`` and a spare.
The root emits while the spare is empty, and the spare fills only in a cycle in which
the presented item waits, so the consumers' ready (coincidence and delay line together)
reaches the output registers and the books' close test but never the root's pop. At full
rate the spare stays empty and no item waits longer than before. The merge testbench
checks in every cycle that the spare holds an item only after a cycle in which the
presented item waited, and the key-order and loss checks see the spare's item as emitted.

A lane rejoins at its first marker after a loss, or after a late cut once its lag is
back within the limit. It presents its own watermark, so the merge waits for it, and it
sends its items into the tree marked as rejoining, its join marker marked as the first.
The root drops a marked item that would leave behind the last key emitted, and counts it
as late if it is a single. The first marked item that does not completes the rejoin: the
root logs the complete and tells the lane, which then sends its items unmarked. A
lane's dropped items are always a prefix of its items after the join, because every
item that enters the tree after the lane's watermark is in place is ordered against it.
A lane that is lost or cut for lag before its rejoin completes has its marked items
dropped as late.
The root follows each lane's rejoin by its marked items, and a lane joins again only
after the join marker of its previous rejoin has reached the root, so that at most one
rejoin per lane is in the tree.

The merge is unset when no lane is in the tree and the tree is drained. One lane seeds
it per cycle, lowest index first; the first item after a seed carries ``merged_flush``
and is a marker, which sets the coarse time that the root and the books extend times
with. A lane with a join marker asks for the seed while the front is unset and the books
are idle, and the registered grant comes a cycle later. The lane goes live on the grant
only if its request still stands, because the flush request of an unset can clear the
idle flag in between. It then asks again once the flush has been logged.

A lane in the tree, live or rejoining, is cut for lag when its ``rx_newest`` trails the
newest of the lanes in the tree by more than ``lag_limit``. A rejoining lane holds the
tree with its view as a live lane does, so it is compared, counted and cut in the same
way, and its cut abandons the rejoin as a loss does. The scan visits one lane per cycle
and holds that lane's ``rx_newest`` and valid bit a cycle ahead in a register per lane,
which is cleared for every other lane, so that the selection is an OR of registers. Only
a lane that has been in the tree since its sample of the scan before is compared or
counted, because a lane that has just joined can still show the time it had before its
loss. While a late cut waits, the lane takes no item but a loss. The cut takes the
lane's head back from the tree, unless the head has the time of the last item passed or
is a join marker, in which case the head goes first. A join marker must reach the root,
because the root follows the rejoin by it and the lane joins again only after it has
arrived. The lane then leaves one unit before a head that is strictly newer than the last
item passed, or at its view once it has no head, so that the leave time separates the
items passed from those dropped. A lane whose time stands still therefore leaves at its
view as soon as its last head has gone. Its later items of the leave time are dropped,
and the event log cannot tell them from those of that time passed before the cut, so
the reference model stops with an error when a single or token follows another of the
same time at such a leave. A lane cut for lag rejoins only at a marker that no longer
trails and is newer than the item before it, so its join marker is newer than its leave.

A marker whose time equals that of the item before it, taken while the lane is in the
tree, promises nothing new and is dropped at the head. A lane that repeats its last
marker's time therefore holds no head, and its view stays at that time.

A loss item is acted on as it arrives at the lane, in the cycle it is accepted, so a
lane leaves the tree one core cycle after conditioning presents the loss. Before that the
loss waits only for a head that is being popped. ``link_led`` and the lane's live bit
in the merge status also fall, a cycle after the valid bit of the lane's ``rx_newest``
falls, while the lane still holds items ahead of its loss item (see *Lane timeout*).
Conditioning's offset gate follows the lane's place in the tree, so a new offset never
takes effect on those items.

A dead interval runs from the lane's last passed item to the item that completes its
rejoin. Every lane is dead from the acquisition start (registers 0x03009 and 0x0300A)
until its first complete, or from the first seed when no start was written. A flush
opens an interval for every lane not already dead, at the time of the last emitted item.
Spans are taken on the low 32 bits of the coarse time and split at the committed
boundary. A frame's books close when the output passes its boundary by 2,048 ticks
(16.4 us), and late singles found after that go to the next frame.

The books are one sequencer. Lane events are taken one at a time through a scan, and
the head time of the lane under the scan is held in the same way as the lag scan's
sample. The root's completes come first, but never ahead of the join of their lane. The
sequencer decides from a register copy of the requests of the cycle before (the root's
complete, the scanned event, a flush and a close). Every request stays until it is
acted on, and the sequencer is busy for several cycles after each action. A core reset
withdraws the lanes' events, the root's complete and the reference marker that their
times are extended with, so nothing is taken in a reset cycle or on its copy. A time is
extended in two cycles, first the side of the reference marker it lies on, then the
epoch.

An event taken after a seed waits until a marker has left the root and set the
reference. A core reset during that wait ends it, and the event is dropped without an
entry in the log, as the withdrawn events are. The event is the seed itself or the join
of a lane that followed it, and nothing has left the merge since the seed, so a lane
that seeded stays dead from its last leave, which is also what the reference model
derives from the log. A core reset logs a flush whenever the front was set, whether or not
a seed has been taken, because the scan can log a join ahead of the seed that set the
front. A reset that cuts a seed short therefore leaves a flush in the log, sometimes
right after the flush of the unset before it.

Start times, dead-time banks and the results of the last closed frame are in one block
RAM, the late singles in a second with two banks whose roles swap at each close, and the
event log in a third. A late count is read in the cycle of its step and written back in
the next, and the root sends no late single right behind another, so that no step reads
a count in flight. A close holds the root's late singles back until it is done. The
merge takes 4 EBR in all.

Protocol models
---------------

Two Murphi models (``formal/murphi``, run by ``make model``) were written before the RTL
of the units they cover.

The merge model (``merge.m``) has three lanes and every register of the RTL from the lane
head to the root decision, cycle by cycle: lanes 0 and 1 meet in a first-level node with
its registered pop, lane 2 passes a first-level node alone, and a two-deep node feeds the
root. Times are 0 and 1, so keys run from 0 to 5. In any cycle a lane may take an item
(none while a late cut waits), be lost or be asked to leave by the late-lane rule, the
output may stall and the core may be reset. The books take a waiting lane event in a
cycle or let it wait, take nothing in a reset cycle, and wait for a marker to leave the
root before they go on unless a core reset ends the wait, as the RTL does. The model checks the following.

=============  ===========================================================================
Property       Check
=============  ===========================================================================
Order          The output never goes back in key order between flushes.
Data           Every item taken by a lane is emitted, dropped at the root or dropped while
               its lane is out, exactly once. The root drops only marked items, and only
               those behind the last key emitted or of a rejoin whose lane was lost
               first. No item of a lost rejoin is emitted, and no item of a rejoin is
               dropped after one of its items has been emitted.
Ownership      At most one join marker of a lane is between the lane and the root, and
               the root's marker flag is set exactly while one is. The root's record of a
               rejoin agrees with the lane's mode, a complete reaches only the rejoin it
               completed, and a lane is in the merge only while the front is set. The
               event log takes every lane through leave, join and complete in turn,
               except that a rejoin lost or cut for lag before it completes is followed
               by its leave and has no complete.
Rejoin         Once a rejoining lane's join marker has left the root, nothing newer than
               the lane's next item leaves, so its first item newer than the last key
               emitted at that moment completes the rejoin.
Deadlock       The root takes an item within 4 cycles while the nodes hold one that no
               lane can still undercut, unless the output or the books hold it. From
               every state every lane can be live again (a Rumur liveness property).
=============  ===========================================================================

The model runs in four scopes (``SCOPE``), each one run of ``make model``. Each scope
leaves out part of the environment to stay below five minutes:

=========  ==================================================  ==========  ============
Scope      Covers                                              States      Time
=========  ==================================================  ==========  ============
rejoin     lag cuts of live lanes, two items of a lane in      3,329,213   129 to 149 s
           flight; lane 1 is never lost once in, no full
           outage, no core reset
cut        lag cuts of live and rejoining lanes, one item of   2,146,951   80 to 98 s
           a lane in flight; lane 1 is never lost once in,
           no full outage, no core reset
restart    full outages, seeds and unsets, core resets, the    602,751     68 to 70 s
           event log and the liveness property; one item of
           a lane in flight, no lag cuts
output     output stalls, one item of a lane in flight; no     614,805     34 to 37 s
           lag cuts, lane 1 is never lost once in, no full
           outage, no core reset
=========  ==================================================  ==========  ============

The RTL passes all four scopes, with the figures above from two runs on three threads
of a shared machine. The rejoin and cut scopes are one scope split in two: with lag
cuts of rejoining lanes and two items of a lane in flight together, the model is also
clean (11,580,484 states), but it takes 459 s. Without the three changes below the
rejoin scope stops within a minute (0.3 to 1.2 million states in four runs on three
threads, as the threads' order falls) and the restart scope within a second. The model
leaves out frames and the arithmetic of the books
(dead time, late counts, the boundary split, the start from the acquisition start), the
late-lane scan (any lane in the merge may be asked to leave at any time, which
includes every order of the scan), tokens, ``rx_newest`` and the two middle tree levels. A lane takes
markers only while it is out, so the drop of a repeated marker in the tree is not
modelled, and a marker that may not rejoin because it is not newer than the item before
it is one case of a marker that still trails. The root
decides at the head of the top node, as the RTL did before the root register was added
for timing, so the root register and its hold after a loss are not modelled (the
testbench checks that register against the live decision). The books take an event
in the cycle after it is raised, a cycle earlier than the RTL's registered requests
allow, and log it as they take it. An event that a core reset cuts short is therefore
in the model's log but not in the RTL's, and a flush follows it in both.

The model found three faults in the earlier RTL, the rejoin scope the first (reached
there through a lag cut of the last live lane) and the restart scope the third, and the
others once that was removed. Each is fixed in the RTL and has a case in the merge
testbench. A constant in the model selects each fix, and all three are set, as in the
RTL:

* Seed at unset (``SEED_CHECKED``, ``tb/merge/case_seed_at_unset.svh``). Lane 0 seeds
  with a marker at time 1, which leaves the root; the output then holds lane 0's single
  at time 1 while lane 0 is lost and the books log its leave. The output takes the
  single, the tree is empty and the books are idle. In the next cycle ``unset`` is set,
  and lane 0's new marker (time 0) is taken by its head at the same edge. The lane sees
  the front unset and idle high and requests the seed. At the next edge it is granted,
  but the flush request has cleared idle, so the request falls and no seed takes place.
  The lane goes live on the grant alone, with the front unset, and its marker (key 0)
  leaves behind key 3 without a flush. A lane now goes live on a grant only while its
  request still stands.
* Core reset at a seed (``BOOKS_RESET``, ``tb/merge/case_reset_at_seed.svh``). Lane 2
  seeds with a marker at time 0, and the books take the seed and wait for a marker to
  leave the root. A core reset comes while the marker is still in the tree. It clears
  the marker and the reference but not the books, which wait for ever; idle never rises,
  so no lane can seed and none can rejoin. Lane 0's marker waits at its head until a
  board reset (the liveness property fails). The books now leave their wait on a core
  reset and drop the event unlogged.
* Join logged before its seed (``RESET_FLUSH_FRONT``,
  ``tb/merge/case_join_before_seed.svh``). Lane 1 seeds at time 0 and lane 0
  joins at time 0 a cycle later. The scan takes lane 0's join before lane 1's seed, and
  a core reset follows before the seed is taken, so no segment is active and no flush is
  logged. The log then has lane 0 joined, and its next seed follows without a leave or a
  flush. Dead time is not affected, because a join does not close an interval. A core
  reset now logs a flush whenever the front was set. The testbench case offers lane 1's
  marker when the scan is at lane 12, so that the scan reaches lane 0's join first, and
  resets the core as soon as the join is logged.

Each property was seen to fail on a fault planted in the model (``make planted`` in
``formal/murphi``, on the restart scope except the first fault, which needs two items
of a lane in flight and runs on the rejoin scope, and the late cut's, which runs on the
cut scope). Every fault but the last runs on one thread, so that the first error found
lies on the shortest trace:

======================================================  ==================================
Fault                                                   Property that fails
======================================================  ==================================
a lane joins again before its marker reached the root   one join marker per lane
the root never finds an item behind the last emitted    output order
the top node loses its second item                      exactly once
a loss does not abandon a rejoin at the root            item of a lost rejoin emitted
a node waits for both heads instead of a watermark      root stalls with the oldest item
marked items dropped behind the tree front (old rule)   drop only behind the output
the marker flag is never cleared                        one join marker per lane
a complete leaves the root's record of a rejoin open    root follows the rejoin
a complete reaches every rejoining lane                 complete only to its rejoin
a rejoining lane without a head shows no watermark      rejoining lane passed by newer item
a late cut takes a waiting join marker back             one join marker per lane
the books keep their wait through a core reset          every lane can be live again
======================================================  ==================================

The histogram model (``histogram.m``) follows one SRAM port cycle by cycle through the
round of *Histogram banks*. It has banks 0 and 1 of the port's four, two bins in each half
of bank 0 and one in bank 1, the in-flight table of 2 entries, a one-place increment queue
per bank and counts that saturate at 2. This is the smallest size at which requests
collide: two increments meet on one bin, two bins meet in one table, and two banks and the
readout meet on the port. The slots of banks 2 and 3 carry no increments, so a readout
read can take them. The device takes a read address on the fourth edge after the bank's
decision and write data on the sixth, and read data is back at the bank ten cycles after
the decision. An entry stays in the table 5 cycles after its write, and a returning read
takes the other entry's count when that entry held the same bin at the time the read was
issued. The write-back, and the returning entry with its forwarding, are chosen a cycle
ahead and registered as in the RTL. The model contains the decision in phase 8 between a
reading and a writing round, clear writes in the write slots and, in writing rounds, in
the read slots and in the spares with their owners, readout reads in the read slots of
reading rounds, and the fence, drain, readout, acknowledge, clear and swap. Resets of the
sram and core domains may come in any cycle, and the fence or clear still open is sent
again. The core, the host and the resets act between sram cycles in any order, so every
crossing is a delay of any length. The model checks the following.

=============  ===========================================================================
Property       Check
=============  ===========================================================================
Data           Every increment lands exactly once: the newest count of a bin (in the
               table, in a write on its way or in the array) and the increments still
               queued or waiting for data add up to the increments sent. Every read of a
               read-modify-write takes the newest count of its bin, from the SRAM or
               forwarded. A half is complete when it opens for readout and takes no
               write until its clear, a swap finds the next half zero, and no read is
               taken while the data of a write to its word is on its way.
Ownership      A bin has at most one computed count that is not yet written. A clear
               starts only after the acknowledge, and a readout read only reads a half
               that every bank reports ready. A bank closes only the old half, works on
               one old half at a time, ignores a repeated fence and refuses no fence.
Order          Read data returns in the bank's read slot, to the oldest waiting entry.
               The write-back and the returning entry chosen a cycle ahead are the ones
               the slot itself would choose. The fence and the clear reach every bank,
               no increment arrives behind its half's fence, and none waits for a table
               entry.
Bus            No slot carries two accesses, and no write follows a read, or read a
               write, in the next cycle.
Deadlock       Once resets and increments stop, a closed half opens for readout, a read
               half is cleared for the next swap, and the queues and tables drain (three
               Rumur liveness properties).
=============  ===========================================================================

The RTL passes with 10,091,435 states in 137 to 165 s over four runs on four threads of a
shared machine, of which about 120 s are exploration and the rest the liveness properties.
Among the states are 433,950 in which a read returns a stale count and is forwarded. The
model found no counterexample against the RTL, so it adds no testbench case. The round
changes one result of the earlier eight-slot model. Because the forwarding is chosen in
the cycle before the read slot, a hold of 4 cycles already keeps every count right (a run
with that hold and without the comparison of the choices made ahead passes), and a hold of
3 loses an update. The hold of 5 keeps the table still between that choice and the read
slot. With 4 the entry that forwards leaves in between, and the registered choice differs
from the one the slot would make, which the histogram testbench counts as an error.

The model leaves out the start-up clear, the readout data path to the core, the readout
scan's spare register and credit (one readout read is in flight at a time), the Ethernet
reset (it only drops a readout request, which the model allows anyway), byte parity and
the traffic of banks 2 and 3. A fence's frame number stands as the half that it closes,
which is enough because a repeated fence never outlives the next swap. A reset stands for
its first cycle, and a longer one is several resets in a row. To stay below five minutes:

* Increments, fences and readout requests arrive only in the cycle before one that looks
  at them (a read slot or the round's decision), which leaves out no order of events.
* The round number, which only picks the owner of each spare, is kept only while a bank
  clears and may be any value when a clear starts.
* The wait of up to 63 rounds may end in any round in which increments wait during a
  clear.
* Readout data is not kept, since a half is checked complete when it opens and must take
  no write until its clear.
* Progress is judged after the counts have been dropped, since every state before has
  had its counts checked.

Each property was seen to fail on a fault planted in the model (``make planted-histogram``
in ``formal/murphi``, each safety fault on one thread so that the shortest trace is found
first):

======================================================  ==================================
Fault                                                   Property that fails
======================================================  ==================================
no forwarding                                           newest count at every read
the same-bin flag ignores the bin                       newest count at every read
entry hold of 3 cycles                                  newest count at every read
entry hold of 4 cycles                                  returning entry chosen ahead
write-back chosen in the read slot                      write-back chosen ahead
the returned count is not incremented                   every increment lands once
the write-back leaves its entry holding data            one computed count per bin
returning data fills the first entry                    return to the oldest waiting entry
read data a cycle early                                 return in the read slot
entry hold of 10 cycles                                 no wait for a table entry
a bank reports ready before its drain                   complete at readout
a bank reports clear before its last write lands        swap into a zero half
clear owed as the half opens for readout                clear after the acknowledge
readout read while fencing                              readout only of a ready half
a bank closes the current half                          only the old half closed
no fence sent again after a reset                       fence reaches every bank
no clear sent again after a reset                       clear reaches every bank
a repeated fence is taken again                         no fence refused
clear writes in the read slots of reading rounds        no write right after a read
clear writes in the spares of reading rounds            no read right after a write
a readout read takes a slot that a bank uses            two accesses in a slot
a waiting readout read does not make a reading round    read half cleared (deadlock)
bank 1's increments do not make a reading round         tables drain (deadlock)
======================================================  ==================================

The checks that a bank works on one old half at a time, that no write lands in a half
under readout, that no read is taken while the data of a write to its word is on its way,
and that no increment arrives behind its half's fence have no planted fault and were not
seen to fail.
