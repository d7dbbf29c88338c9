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
link receivers, list-mode serializers, SRAM ports and the RGMII layer) is the same in
both images and is placed from one locked placement.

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
link_left,     The eight receivers lose lock. The core side of each lane FIFO inserts a loss
link_right     item, so each lane leaves the merge and books dead time. The lanes rejoin at
               their first marker after relock, without any other reset.
core           Clears the datapath, the merge tree, the coincidence window, the delay line
               and the estimator queues, and unsets the merge front. Configuration registers,
               gain tables and the swap state are kept. The receivers drop and count singles
               while the lane FIFOs are held. The frame in progress is flagged invalid.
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
increments/s before the clear condition, against 70 M/s that the two SRAMs serve at
70% efficiency, a margin above 20.

SRAM bandwidth. An SRAM runs at 100 MHz with one access per cycle and two accesses per
increment, 50 M increments/s per device, 35 M/s at the required 70% efficiency and
70 M/s for both.

SRAM capacity. 88 pairs (``NFOV_MAX = 5``) x 4,096 block pairs x 2 halves / 2 devices is
360,448 words per 512K x 36 device. The 19-bit device address covers 128 pair indices,
so ``nfov`` up to 7 fits.

Readout. A half holds 229,376 bins at ``nfov = 3`` (917 KB) and 360,448 bins at
``nfov = 5`` (1.44 MB). At 110 MB/s of payload that takes 8.4 ms and 13.1 ms. The clear
pass writes one word per SRAM cycle in each device, 1.8 ms for 180,224 words. The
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

Lane timeout. The register ``lane_timeout`` is limited to 1.8 us, measured at the
receiver from the last validated frame. The CRC verdict, the synchronizer and the tree
levels add about 0.2 us, so a lost lane leaves the merge within 2.0 us. A healthy link
never goes more than 692 ns without a valid frame, so the default of 1.5 us never fires
on a healthy link.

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

The receiver aligns its sampling phase with a DELAYF per link, gears the 500 Mb/s
stream 4:1 in an IDDRX2F on the side's 250 MHz edge clock, and assembles 10-bit code
groups at the 125 MHz link clock. It locks after 8 consecutive clean idle characters
in comma alignment. After lock it forwards nothing until the first valid time marker,
which marks the lane's rejoin point, and valid singles before it are counted as
unjoined drops.

A frame is valid when every character decodes without code or disparity error, the
frame is complete and the CRC matches. Code and disparity errors are counted per
character, CRC errors per frame, and a control character that cuts a frame counts as a
framing error. An invalid code sets the running disparity from its own ones count.

The link is lost when no valid frame has ended for ``lane_timeout`` (default 75
characters, 1.5 us, limit 90 characters, 1.8 us), or after 8 code or disparity errors
since the last valid frame. A loss item is written only if the lane had forwarded its
marker since lock, so a lane that never joined never leaves.

Singles conditioning
--------------------

Conditioning corrects one lane item per core cycle. The gain table read, the multiply
and the energy window take one pipeline stage each. The energy window and the frame
gate are applied as the item enters the output register, using the frame-bus setting
selected by the item's corrected time. Pile-up takes precedence over the energy window
in the counters, and energy drops are counted separately below and above the window. A
reserved FIFO kind is discarded. The offset in effect is the one latched when the lane
was last out of the merge or acquisition was stopped.

The gain tables are kept through a core reset and start at zero after power-up, so a
module whose table has not been loaded drops every single and sends tokens only.

Prompt coincidence
------------------

A window uses the ``tau`` and ``nfov`` selected by its opener's time. ``nfov`` above
``NFOV_MAX`` is clamped to ``NFOV_MAX``. A token or marker inside the window neither
joins nor closes it, and the first item beyond ``t_open + tau`` closes it. The opener
record goes to the estimator when the window closes, so openers leave in key order.
Every item that passes coincidence is also reported to the list-mode framer with its
48-bit coarse time, which closes packets in data time.

List-mode framer
----------------

A prompt produced by a closing item is placed in the open packet before that item is
tested against the packet's 125-tick limit, so one cycle can close two packets. The
difference is signed 48-bit and a negative one never closes a packet. A full packet
closes at once. An open packet stays open while no data arrives.

The event queue holds 512 events in two EBR and the packet-header queue 64 packets. At
32 M prompts/s the backlog after the merge releases a 4.7 us hold peaks near 155
events, a margin of 3.3 before the lane FIFOs are counted. A prompt that finds either
queue full is dropped and counted.

Ethernet
--------

The Ethernet unit answers ARP for its IPv4 address and serves one UDP port with
register reads and writes, histogram readout and the readout acknowledge. It sends the
UDP checksum as zero and ignores the checksum of received datagrams, since the frame
check sequence covers both. One request is served at a time, one more may wait, and a
third arriving meanwhile is dropped and counted. A register request repeating the
sequence number, opcode, address and data of the last one that succeeded is answered
from memory without a second bus access, so hosts must change the sequence number on
every new request.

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
outage are never compared.

The parity fence is sent once every opener before the boundary has been evaluated. A
fence carries the closing frame's number in its address field, so a bank recognises and
ignores a repeated fence. The estimator sends the pending fence again after its own
reset and when an sram reset ends. Increments offered during an sram reset are dropped
and counted.

Frame controller
----------------

A boundary is armed only within 2^30 units of the newest time, and commits only when the
histogram unit reports the next half free (``swap_ready``), its ``current_half`` agrees
with the frame bus, and the newest time is at least 2^23 units before the boundary.
Otherwise the boundary moves on by one frame length and the frame is flagged extended.
The gate drops after 2^16 quiet cycles. A committed boundary retires only after the
estimator has passed it and the histogram unit has taken the fence, which also holds
``boundary_time`` and ``boundary_extended`` stable until the histogram unit has sampled
them. Settings are clamped at the register: ``tau`` to 512 units, ``delay`` to
1,600,000 units and ``nfov`` to ``NFOV_MAX``.

Histogram banks
---------------

Each SRAM port serves four banks on a fixed schedule of eight phases. Phases 0 to 3 are
the read slots of banks 0 to 3 and phases 4 to 7 their write slots. A read slot carries
the queue head's increment, else a clear write. A write slot carries the oldest computed
write-back, else a clear write. A slot that its bank leaves unused carries the next
readout read. A port therefore serves 50 M increments/s with every bank busy, a single
hot bank 12.5 M/s, and a clear pass writes one word per cycle.

The read latency is 8 sram cycles from a bank's decision to the data back at the bank
(bank access register, port access register, output register, two device stages, input
register, retiming register, receive register). The in-flight table holds 2 entries. An
entry stays in the table 4 cycles after its write is issued, and a read returning for a
bin with an entry in the table takes the entry's count (forwarding). The design never
relies on the SRAM returning a word written in the same pipeline window.

A bank that takes a fence drains its old-parity entries and then reports ready. The old
half opens for readout when all eight banks are ready. The clear pass starts only after
the host acknowledges the frame by number, and a bank reports its half clear only after
its last clear write has landed. The swap state (current half, the fence or clear still
owed, the per-bank half states and the last fence's frame number) is cleared only by the
board reset, so a core or sram reset neither loses a fence nor blocks the next swap.
After the board reset both halves are cleared before the first increment, because the
SRAM contents at power-up are random.

Time-order merge
----------------

A lane's view is the newest timed item it has loaded: its head if present, else the
last item passed or dropped. A node's view is its head key, else the older of its
inputs' views of the previous cycle. One 36-bit subtraction orders two keys, which is
exact while their times differ by less than 2^31 units. A lane stage turns over every
third cycle (30 M items/s against at most 5 M/s on a link), the two lower tree levels
hold one item per node and the two upper levels two, and the root emits up to one item
per cycle.

A lane rejoins at its first marker after a loss, or after a late cut once its lag is
back within the limit. It presents its own watermark, not the front, so the merge waits
for it. Items behind the front are dropped and only singles count as late. The rejoin
completes at the lane's first item at or after the front. The first compare against the
front waits 13 cycles (``LANES / 2 + 5``): the front's own latency of ``LANES / 2 + 3``
cycles, one for the registered compare and one spare.

The front is the newest key pushed by each first-level node, folded in by a scan. It is
unset only when no lane is in the tree, the tree is drained and the front pipeline is
empty. One lane seeds it per cycle, lowest index first, and the first item after a seed
carries ``merged_flush``.

A dead interval runs from the lane's last passed item to the item that completes its
rejoin, and is booked in 48-bit coarse ticks split at the committed boundary. A flush
opens an interval for every lane not already dead, at the time of the last emitted item.
A frame's books close when the output passes its boundary by 2,048 ticks (16.4 us), and
late singles found after that go to the next frame. A late cut waits until the lane's
head is strictly newer than its last passed item, so that the leave time separates the
lane's items unambiguously.

Protocol models
---------------

Two Murphi models (``formal/murphi``, run by ``make model``) were written before the RTL
of the units they cover.

The merge model has three lanes in a two-level tree with every register of the RTL. It
checks output order between flushes, that every item is emitted or dropped exactly once,
that each dead interval opens and closes once and contains every drop, that the front is
unset only with the tree empty, that the root emits within three ready cycles whenever
it holds the oldest item, and that a rejoining lane holds back everything newer than its
own watermark. It runs times 0 to 1 with a stalling output and 0 to 2 without, and leaves
out frames, the books, the event log and the registered pops and front compare. Writing
it settled three rules: the front may be unset only once the tree has drained (unsetting
it while a lost lane's item was still in the tree let a reseeding lane overtake it), a
dead interval ends at the admitted item rather than at the front, and the rejoin guard
above.

The histogram model has one port with two banks (two bins in bank 0 and one in bank 1),
a one-place queue per bank, counts saturating at 2 and instant resets, cycle by cycle
through the read latency, the in-flight table, forwarding, the fence, readout,
acknowledge, clear and swap. It checks one owner of each bin's value, complete counts at
readout, clear only after acknowledge, no swap into an uncleared half, and that frames
keep advancing. It leaves out the frame-number compares, the start-up clear, the readout
data path and byte parity. Writing it settled the entry hold of 4 cycles after the write
(3 loses an update), the table depth of 2, the resend of both the fence and the clear
after a reset, and that a bank reports its half clear only after its last clear write
has landed.
