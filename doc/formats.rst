Data formats and unit interfaces
================================

This chapter fixes every format that crosses a unit boundary, so that the RTL, the
reference model and the testbench agree bit for bit. The SystemVerilog types are in
``rtl/common/pet_pkg.sv`` and the C++ types in ``refmodel/formats.h``. Where the two
disagree with this chapter, this chapter is right. SystemVerilog reserves ``time``, so
the RTL names every time field ``stamp``.

Scanner numbers
---------------

=========================  =========================================================
Quantity                   Value
=========================  =========================================================
Modules                    16, one per sector concentrator (module number = link number)
Blocks per module          64
Crystals per block         32
Crystal number             11 bits, block = crystal[10:5]
Fine time unit             31.25 ps (8 ns coarse tick / 256)
Internal time              32 bits (24 coarse + 8 fine), wraps every 134.2 ms
Epoch                      48-bit coarse time from the time markers
``NFOV_MAX``               3 at release 1.0 (7 partners, 56 pairs), 5 after widening
=========================  =========================================================

Times are compared modulo 2^32: ``a`` is older than ``b`` when ``$signed(a - b) < 0``.
Every stored time that can go stale has a valid bit. Items are totally ordered on the
key ``{time, module}``: first by time (modulo compare), then by module number.

Link framing
------------

Each link is 8b/10b at 500 Mb/s (50 M characters/s), bit ``a`` of each code group
first. Bytes within a frame are sent most significant first.

==========  =================================================  ==========
Frame       Characters                                         Length
==========  =================================================  ==========
single      K28.1, 7 payload bytes, 2 CRC bytes                10
marker      K28.2, 6 payload bytes, 2 CRC bytes                9
idle        K28.5 D16.2 pairs                                  2 each
==========  =================================================  ==========

Single payload (56 bits):

=========  =======  ===========================================
Bits       Field    Meaning
=========  =======  ===========================================
55         pileup   concentrator pile-up flag
54:44      crystal  crystal number in the module
43:32      energy   raw energy, 12 bits
31:0       time     24 coarse + 8 fine bits
=========  =======  ===========================================

Marker payload (48 bits): the coarse time ``T``. A marker promises that no later
frame on its link carries a time older than ``T * 256``, so a concentrator with a
sorting delay must send the marker time less that delay.

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no
final XOR, computed over the payload bytes only (not the K character), and sent most
significant byte first. A frame with a CRC error, a code error or a disparity error is
discarded and counted.

The concentrator sends a marker after 512 ns without a frame and at least every 64 us,
and follows every marker with at least 8 idle characters. A healthy link never goes
more than 692 ns without a valid frame.

Receiver rules
~~~~~~~~~~~~~~

The receiver keeps ``last_time``, the newest time seen on the link (a marker counts as
``T * 256``), with a valid bit cleared on lock loss and on a timeout. A single older than
``last_time`` is dropped and counted as an order error. A marker older than
``last_time`` is dropped and counted the same way. After lock the receiver forwards
nothing until the first valid marker, which it forwards as the lane's rejoin point.

Lane FIFO item (link to core)
-----------------------------

Each lane FIFO word is 72 bits (two 36-bit EBR words, 256 deep in one EBR).

========  ==========  =================================================================
Bits      Field       Meaning
========  ==========  =================================================================
71:70     kind        0 single, 1 marker, 2 loss, 3 reserved
69:0      payload     by kind, below
========  ==========  =================================================================

=======  ====================================================================
Kind     Payload bits
=======  ====================================================================
single   [55] pileup, [54:44] crystal, [43:32] raw energy, [31:0] time
marker   [47:0] coarse time
loss     [1:0] cause: 0 timeout, 1 link reset, 2 late lane, 3 code errors
=======  ====================================================================

A link-domain reset looks like a loss on each of its eight lanes. The core side of the
FIFO inserts the loss item itself when it sees the write side in reset, because the
write side cannot.

The receiver also publishes ``rx_newest``, its ``last_time`` with valid bit, to the
core through a four-phase handshake refreshed at least every 16 link cycles. The core
uses it for the late-lane rule.

Conditioned lane item (conditioning to merge)
---------------------------------------------

``lane_item_t``, one per lane, valid/ready.

=========  ======  ===========================================================
Field      Bits    Meaning
=========  ======  ===========================================================
kind       2       0 single, 1 token, 2 marker, 3 loss
module     4       lane number
time       32      corrected time (``time + offset[module]``), zero for a loss
crystal    11      single: crystal number; loss: the loss cause in bits 1:0
energy     10      corrected energy, single only
epoch_hi   24      marker only: bits 47:24 of the corrected coarse time
=========  ======  ===========================================================

A token is a single dropped in conditioning, reduced to its corrected time. A marker
keeps ``T * 256 + offset`` as its time, and its ``epoch_hi`` is bits 47:24 of the
corrected coarse time ``(T * 256 + offset) >> 8`` computed in 56 bits, so that a
negative offset that borrows across bit 24 is carried into the epoch. A loss item
carries the cause of its lane FIFO word unchanged (0 timeout, 1 link reset, 2 late
lane, 3 code errors) in ``crystal[1:0]``, with ``crystal[10:2]`` zero, and the merge
logs that cause with the lane's leave event. Fields that a kind does not use are zero.
Conditioning never reorders a lane.

Corrected energy is ``min(1023, (raw * gain[crystal]) >> 14)`` with an 18-bit unsigned
gain (1.0 is 16384). A single is dropped (and becomes a token) when its pileup flag is
set or its corrected energy lies outside ``[e_low, e_high]``. The time offset is a
16-bit signed register per module, in fine units, sign-extended and added modulo 2^32.

Single reports (conditioning to monitors)
-----------------------------------------

Conditioning reports every single it decides to the monitors, one report per lane and
cycle at most, with no handshake. The report is registered together with the item, so
it arrives one cycle after the decision.

==================  ======  ===================================================================
Signal (per lane)   Bits    Meaning
==================  ======  ===================================================================
``single_seen``     1       high for one cycle after a single enters the output register
``single_outcome``  2       0 passed, 1 pile-up, 2 below ``e_low``, 3 above ``e_high``
``single_half``     1       frame half of the single
==================  ======  ===================================================================

Pile-up is reported ahead of the energy window, and an energy below ``e_low`` ahead of
one above ``e_high``, so outcomes 1 to 3 are exactly the tokens. The energy window and
the half follow the frame bus as the single is decided: ``parity_before``, or the other
half when the bus is armed and the corrected time is not older than ``boundary``.
``single_outcome`` and ``single_half`` are undefined while ``single_seen`` is low.

Merged item (merge to coincidence and delay line)
-------------------------------------------------

``merged_item_t``, one stream, at most one item per core cycle, in key order.

=========  ======  ===========================================================
Field      Bits    Meaning
=========  ======  ===========================================================
single     1       1 single, 0 token or marker
module     4
time       32
crystal    11
energy     10
coarse_hi  24      coarse time bits 47:24 of this item's time
=========  ======  ===========================================================

The root keeps the corrected coarse time of the newest marker that has passed it. For
an item of time ``t``, ``coarse_hi`` is that marker's bits 47:24, plus one when
``t[31:8]`` is below the marker's corrected coarse bits 23:0 (the low half wrapped since
the marker).

A lane in the merge, live or rejoining, whose ``rx_newest`` trails the newest
``rx_newest`` of the lanes in the merge by more than ``lag_limit`` is cut with loss
cause 2 and rejoins at its first marker that no longer trails by that much and is newer
than the lane's item before it. Both times are raw link times
taken ahead of the lane FIFOs, and a lane counts for this rule only once it has been in
the merge for a whole scan of the 16 lanes, because its ``rx_newest`` can lag its items by
a handshake. The merge takes the valid bit of ``rx_newest`` as ``rx_valid``. A cut lane's
items before the cut are merged and its later ones dropped. A lane cut before its rejoin
completes has the items of that rejoin dropped as late instead, as when it is lost, and
its join marker always passes before the cut. The leave time is one unit before the
lane's first item newer than the last one passed or, when no item waits in the lane, the
time of the last one passed, as for a lane whose time stands still. Only in that second
case can a later item of the leave time be dropped.

While a lane is in the merge, a marker whose time equals that of the lane's item before
it is dropped, because it promises nothing new. A lane's join marker is always merged.

A lane leaves the merge with the cause of its loss item, at the time of its last item.
Its link is shown out of the merge (``link_led`` and the lane's live bit in the merge
status) as soon as ``rx_valid`` falls, which the receiver clears at a timeout or a lock
loss. The items that the link delivered before the loss still leave in key order,
whether the lane is shown or not, and are merged as those of a live lane.

When no lane is live or rejoining and the tree has drained, the merge becomes unset, and the first
item after a lane seeds it again is preceded by a flush: coincidence closes any open window with the
members it has, the list-mode framer closes its packet, the delay line drops its
entries (counted) and the estimator resets its delayed window. Times on either side of
a full outage are never compared, because the outage can exceed the 67 ms range of the
modulo compare. A core reset has the same effect.

Pair acceptance and pair index
------------------------------

Module ``i`` accepts module ``j`` when ``d = (j - i) mod 16`` lies in
``[8 - nfov, 8 + nfov]``, with ``nfov <= NFOV_MAX``. The pair's first module ``f`` and
distance ``D`` are fixed by the pair: if ``d < 8`` then ``f = i`` and ``D = d``; if
``d > 8`` then ``f = j`` and ``D = 16 - d``; if ``d = 8`` then ``f = min(i, j)`` and
``D = 8``. The second module is ``s = (f + D) mod 16``.

=================  ===============================
Distance           Pair index
=================  ===============================
``D = 8``          ``f`` (0 to 7)
``D = 8 - k``      ``8 + 16 (k - 1) + f``
=================  ===============================

This gives 56 pairs for ``NFOV_MAX = 3`` and 88 pairs for 5, in a 7-bit index.

Prompt record and list-mode packets
-----------------------------------

A prompt joins the window opener ``a`` and its one member ``b``.

======  ==========  ==========================================================
Bits    Field       Meaning
======  ==========  ==========================================================
39:36   module_a    opener module
35:25   crystal_a   opener crystal
24:21   delta       ``(module_b - module_a) mod 16``, the partner in the accepted set
20:10   crystal_b   member crystal
9:0     dt          ``time_b - time_a`` in fine units, 0 to 1023
======  ==========  ==========================================================

``dt`` is unsigned because the opener is the older single of the pair and ``tau`` is
at most 512 units. The coarse time of the event is its opener's 48-bit coarse time.

A list-mode packet is: K28.3, a count byte, the 48-bit coarse time of its first event's
opener (6 bytes), ``count`` events of 5 bytes, and a CRC-16 (as for the links) over the
count, time and event bytes. Idle between packets is K28.5 D16.2 pairs.

A lane sends its characters in pairs, and every packet and every idle pair starts in the
first character of a pair, so K28.5 and K28.3 keep one character parity on the line. A
packet has ``10 + 5 count`` characters. After a packet of odd count the second character
of the pair is a D16.2 filler, and a receiver takes a D16.2 in that position between
packets as filler. The only exception is the K28.5 D16.2 that cuts a packet after a core
reset (see below). It follows the event boundary and can start in the second character,
and one filler then restores the pair boundary.

======  ======  ================================================================
Bits    Field   Meaning
======  ======  ================================================================
7:5     epoch   rotation epoch, modulo 8
4:0     count   events in the packet, 1 to 16
======  ======  ================================================================

Packets of one epoch go to lanes 0, 1, 2, 3, 0, ... in turn and none of them is lost, so
the receiver restores their order by lane rotation. A core reset or a lane reset ends the
epoch: the packets still buffered are lost, those being sent are cut, and the rotation
starts again at lane 0. Every packet of an epoch has left the lane pins before the first
packet of the next epoch starts. The epoch number is increased by one only if a packet of
the ending epoch was sent whole. Otherwise the next epoch carries the same number, so
resets that pass with no packet, or with every packet cut, use up no numbers. A number is
never used again after a packet of it has been received whole.

A receiver merges the lanes in rotation within the epoch of its current good packet. A
damaged packet (cut, or with a CRC error) takes its lane's turn. A lane whose next good
packet carries a different epoch, or that holds nothing once a good packet of a different
epoch has ended on any lane, has no more packets of the current epoch and is passed over.
When every lane has been passed over, the receiver moves to the nearest following epoch
number among the lanes' next good packets and starts again at lane 0. Within one epoch the
survivors on each lane are a prefix of what was sent to it, so this order is the sending
order. Eight epochs must not pass while a lane holds an unmerged packet.

A lane reset can cut the last bits of a packet inside the output gearing after the packet
was counted as sent whole (specification, *List-mode framer*). That epoch's number is then
skipped. A receiver waiting on an empty lane can be misled only if this happens in seven
successive epochs with no good packet between them.

A packet closes, in data time, on the first of: it holds 16 events; a prompt arrives
whose opener coarse time is 125 or more ticks (1 us) after the packet's first event;
any merged item passes coincidence whose coarse time is 125 or more ticks after the
packet's first event. Packetization therefore depends only on the data, and the
reference model reproduces every packet.

Coincidence window
------------------

Singles and tokens arrive in key order. A single that arrives while no window is open
opens a window at ``t_open``. A later single with ``time - t_open <= tau`` is a
member. The window closes at the first item (single, token or marker) with
``time - t_open > tau``. That item is then processed as if no window were open, so a
single can close one window and open the next.

=========  =====================================================================
Members    Outcome
=========  =====================================================================
0          empty-window opener, sent to the estimator
1          prompt if the pair is accepted, else counted as rejected by acceptance
2 or more  multiple, rejected and counted
=========  =====================================================================

Every opener is sent to the estimator as ``{time, module, block, empty}``.

Delayed-window estimator
------------------------

The delay line holds ``{module, block, time}`` of every live single and releases it
when the live key passes ``time + D``, where ``D`` is the delay in force for the frame of
that live key. The single keeps that ``D``, so its shifted time is ``time + D``, and it is
released exactly once. After an increase of ``D`` the delayed stream pauses for the
difference. After a decrease, the first live key past the boundary releases at once
every single whose new shifted time it has passed, so the delayed stream steps back in
time by up to the decrease. An opener sees only the delayed singles released before its
own window closed, and a delayed window uses the ``tau`` of the frame that released its
opener.

For every opener ``a`` the delayed interval holds the delayed singles ``d`` whose
shifted key ``{t_d + D, m_d}`` follows ``{t_a, m_a}`` and with ``t_d + D - t_a <= tau``,
the same bounds as the live window. A delayed single whose shifted key equals the
opener's key follows it, as a live single of equal key arriving later would.

The delayed stream runs the same window process as the live stream: a delayed single
opens a delayed window when none is open, and the window covers shifted times up to
``t_open + D + tau``. Opener ``a`` is *clear* when no delayed window is open at its key,
that is, no delayed opener ``o`` has a shifted key before ``{t_a, m_a}`` with
``t_a - (t_o + D) <= tau``. This mirrors the live rule, in which ``a`` opens a window
only when no live window is open.

The estimator keeps three outcomes per opener:

=====================================================  ===============================
Condition                                              Action
=====================================================  ===============================
every opener                                           ``openers`` + 1
``a`` clear, delayed interval empty                    ``openers_empty_delayed`` + 1
``a`` an empty-window opener, clear, exactly one       increment the bin of ``{a, d}``
delayed single ``d`` in the interval, ``d`` accepted
with ``a``
=====================================================  ===============================

The bin's blocks are ordered by the pair's first module, whichever single opened the
window. The randoms estimate for a bin is its count times ``openers`` over
``openers_empty_delayed``, both counted per frame.

Delay sweep
-----------

The service image counts, for every live single, the earlier singles of accepted modules
that lie one delay step behind it. The sweep settings are ``start`` and ``step`` in fine
units, ``count`` delays, ``dwell`` in coarse ticks and ``origin``, a 48-bit coarse time.
A live single ``a`` of coarse time ``c_a`` is swept only when ``c_a >= origin``, at step

    ``k(a) = floor((c_a - origin) / dwell) mod count``, with delay ``D_k = start + k * step``.

Every other single ``d`` taken since the start of the sweep or the last flush, ``a``
itself included, coincides with ``a`` when

    ``0 <= t_a - (t_d + D_k) < step``,

that is ``t_a - D_k - step < t_d <= t_a - D_k``, and ``d``'s module is accepted by
``a``'s at the ``nfov`` of ``a``'s frame (a single never accepts its own module). Each
such pair increments the bin ``{parity, pair, sign, k}`` of ``a``'s frame half, where
``pair`` is the pair index of the two modules and ``sign`` is 0 when ``a`` is the pair's
first module and 1 when it is the second. Bin ``(pair, 0, k)`` therefore counts pairs
with ``t_first - t_second`` in ``[D_k, D_k + step)`` and bin ``(pair, 1, k)`` pairs with
``t_second - t_first`` in the same range. Every single of the window counts, with no
window process and no rejection of multiples.

A live single is swept once an item (of any kind) with a later time has passed the
merge, or at the next flush, so that at ``D_k = 0`` a single of equal time that arrives
after ``a`` is also counted. At a flush every single not yet swept is swept against the
singles before the flush, and none of them is compared with a single after it. Singles
that pass while the sweep is stopped are neither swept nor kept as earlier singles. The
times are compared modulo 2^32, and ``c_a - origin`` is computed in 48 bits.

The flush item and the item after it enter the sweep's input registers, and
``merged_ready`` is then low until every live single of the old generation has been
swept.

Histogram increments and bin address
------------------------------------

The estimator, or the sweep in the service image, sends ``hist_cmd_t`` items to the
eight banks, in order per bank.

======  =======  ===========================================================
Field   Bits     Meaning
======  =======  ===========================================================
fence   1        1 parity fence, 0 increment
parity  1        frame half of the increment, or the half the fence closes
addr    19       address in the SRAM device
======  =======  ===========================================================

The global bin number ``g`` is 20 bits. In the clinical image
``g = {parity, pair[6:0], block_f[5:0], block_s[5:0]}``, where ``block_f`` belongs to
the pair's first module. In the service image ``g = {parity, pair[6:0], sign, k[10:0]}``,
with ``sign`` and ``k`` as in *Delay sweep*.

``bank = g[2:0] ^ g[8:6] ^ g[14:12]`` (0 to 7); the port (SRAM device) is
``bank[2]``; the address in the device is ``{g[19:3], g[1:0]}``. Bit ``g[2]`` is
recovered from the bank, ``g[8]`` and ``g[14]``.

An SRAM word is 36 bits: ``[31:0]`` the count, saturating at 2^32 - 1, and ``[35:32]``
even parity of bytes 3 to 0 of the count. A read with a parity mismatch is counted and
its count is used as read.

Besides the queues, three signals keep the fences of the estimator or sweep and of the
histogram unit in step.

============================  ==================  ==============================================
Signal                        Driver              Meaning
============================  ==================  ==============================================
``frame_tag``                 frame controller    number of the frame that the next fence closes
                                                  (19 bits), carried in the fence's ``addr``
``fence_issued``              estimator or sweep  a pulse when the fence has entered every bank
                                                  queue, or has been dropped with them in an
                                                  sram reset
``pending_fence_valid``,      histogram unit      the fence that the histogram unit has taken
``pending_fence_parity``,                         and some bank has not yet drained. The
``pending_fence_tag``                             estimator or sweep sends it again to every
                                                  bank after a core reset and when an sram
                                                  reset ends.
============================  ==================  ==============================================

The histogram unit takes a fence from ``fence_issued``, with ``parity_before`` and
``frame_tag``, as well as from the queues, because a reset can flush the queues first.

Histogram readout port
----------------------

The Ethernet unit, and in the service image the sweep's analysis, read and acknowledge a
half through the readout port of the histogram unit. In the service image an arbiter
passes one request at a time and hands its words to the requester. The Ethernet unit's
requests cross from the eth_tx domain through a four-phase handshake, and its words
return through the readout stream FIFO. A request (``readout_request_t``, valid/ready) is
taken only while the histogram unit is idle, out of reset and owes no clear.

=============  ====  ===========================================================
Field          Bits  Meaning
=============  ====  ===========================================================
acknowledge    1     1 acknowledge of a half, 0 readout of bins
half           1     half read or acknowledged
tag            4     number of the request, returned in its first header word
first          19    readout: first bin in the half
count          9     readout: bins, 1 to 256
frame          32    acknowledge: frame number acknowledged
=============  ====  ===========================================================

Every request is answered with three header words. A readout that finds the half
complete is followed by ``count`` bin words, in bin order from ``first``. A word
(``readout_word_t``, valid/ready) is 34 bits, ``kind`` in bits 33:32 and ``data`` in
bits 31:0.

======  ========================  ==========================================================
Word    Kind                      Data
======  ========================  ==========================================================
1       1, header                 [31:28] tag of the request, [27:24] flags (0 complete,
                                  1 invalid, 2 extended, 3 released), [23:16] zero,
                                  [15:0] end boundary bits 47:32
2       2, header continued       frame number held by the half in [18:0]
3       2, header continued       end boundary bits 31:0
4 on    0, bin                    count of the bin as read
======  ========================  ==========================================================

A half is complete for a readout from the time every bank has drained its fence until
it is acknowledged. Released answers an acknowledge that names the frame of the half,
when the half is complete or already released for that frame. Invalid and extended are
the flags of the half. A bin word whose parity fails carries its count as read, and the
error is counted as a readout parity error.

A core or sram reset ends the words of a request early, and an Ethernet reset makes the
histogram unit discard the rest of them. The Ethernet unit drops the words of an older
request by their tag, and the sweep's analysis sends a request again when its bins stop
short.

Interfaces between clock domains
--------------------------------

======================  ===========  ===========  ===========================================
Crossing                From         To           Structure
======================  ===========  ===========  ===========================================
lane FIFO (x16)         link_left/   core         async FIFO, Gray pointers, 256 x 72
                        link_right
``rx_newest`` (x16)     link         core         four-phase handshake, 33 bits
``lane_timeout`` (x2)   core         link         four-phase handshake, 8 bits, sent
                                                  continuously
link error events (x2)  link         core         four-phase handshake, 1 bit, held on the
                                                  link side while the crossing is busy
increment (x8)          core         sram         async FIFO, Gray pointers
readout data (x2)       sram         core         async FIFO, Gray pointers
swap status             sram         core         two-flop synchronizer (levels)
sram reset state        sram         core         two-flop synchronizer (level)
SRAM error counts (x4)  sram         core         two-flop synchronizer, Gray-coded counts
PLL locks (x4)          PLL          core         two-flop synchronizer (levels)
lane underrun (x4)      lane         core         two-flop synchronizer (levels)
prompt packets          core         lane         one block RAM for four lanes, Gray pointers
                                                  per lane, cleared on either reset
Ethernet receive        eth_rx       eth_tx       async FIFO, Gray pointers (frames)
register bus            eth_tx       core         four-phase handshake
readout stream          core         eth_tx       async FIFO, Gray pointers
register bus            core         link, sram   four-phase handshake
======================  ===========  ===========  ===========================================

Streams inside one domain use ``valid`` and ``ready``: a transfer happens on a rising
edge with both high, and ``valid`` and the data hold while ``ready`` is low. Every
reset is synchronous and active high (``reset_<domain>``), and a port whose logic is in
reset keeps ``ready`` low. The histogram unit, which spans the die, takes its core reset
as a vector of copies, all loaded in the same cycle, one for each group of its logic
(*Histogram banks* in the specification).

Frame bus
---------

The frame controller drives ``frame_bus_t`` to every core unit. A boundary ``B`` is a
fine time aligned to a coarse tick. While ``gate_active`` is high, conditioning holds
any item whose time is not older than ``gate_stamp``, so no single stamped at or after
a pending boundary passes before the boundary is decided. The controller then either
commits it (``armed`` rises with ``boundary = B`` as ``gate_active`` falls) or
postpones it to a later ``gate_stamp``. Once armed, an item older than ``boundary``
uses the ``older`` settings and the half ``parity_before``; every other item uses
``newer`` and the other half. Every unit therefore splits frames at the same data
time, whatever its pipeline depth. Conditioning lanes act on a copy of the bus
registered one cycle late, and every other unit on the bus itself. The shadowed settings are ``tau``, ``delay``,
``nfov``, ``e_low`` and ``e_high``. While ``acquire`` is low a write sets ``older`` and
``newer`` at once, so the settings written before acquisition starts are the ``older``
settings of frame 0.

Register bus
------------

The register bus runs in the core domain with 20-bit word addresses and 32-bit data.
A request is held with ``reg_valid`` until the addressed unit answers with a one-cycle
``reg_ready``, carrying ``reg_rdata`` for a read. A unit answers every address of its
own range, unused addresses reading zero. The bus selects a unit only inside the range
below and answers every other address itself with zero, so no access waits on a unit
that does not decode it. Each unit receives its own registered copy of the address and
the write flag, so that its decode starts next to it.

=====================  =========================================
Address                Unit
=====================  =========================================
0x00000 to 0x000FF     control, clock and reset
0x00100 to 0x001FF     frame controller
0x01000 to 0x010FF,    link receivers (bridged to the link domains)
0x01100, 0x01180
0x02000 to 0x02FFF     conditioning (time offsets)
0x03000 to 0x03FFF     merge
0x04000 to 0x04FFF     coincidence
0x05000 to 0x05FFF     delay line and estimator, or sweep
0x06000 to 0x06FFF     histogram banks (bridged to the sram domain)
0x07000 to 0x07FFF     list-mode framer
0x08000 to 0x08FFF     Ethernet
0x09000 to 0x09FFF     monitors (conditioning counts per module and frame)
0x10000 to 0x17FFF     gain tables, ``{module, crystal}``
=====================  =========================================
