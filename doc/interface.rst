Interface specification
=======================

The link and bank-emulation block, ``link_bank``, answers one host memory channel the way a
buffered memory module would. The host sends one 1024-bit frame per clk_fr cycle over eight
downstream lanes. A frame can carry four tagged 64-byte reads, one 64-byte write, one
configuration packet and an acknowledgement of upstream traffic. The block executes the commands
on a 64 KB memory emulated as 16 banks in four groups, holds each read for the programmed
latency of its bank, and returns the lines with their tags in upstream groups on eight transmit
lanes, together with its downstream sequence state and credits. Both directions are protected by
CRC and recovered by go-back-N, the upstream direction from a replay ring. The block has two
levels. The ``lane`` partition is hardened once and placed eight times (``u_lane_0`` to
``u_lane_7``), and holds the receive front end, deskew buffer and transmit back end of one lane.
The top holds the clocks and resets, the frame layer, the scheduler, the bank store, the
response builder and the replay ring. Their structure is described in the implementation plan.
This document specifies what is seen at the ports of both levels.

Top-level ports
---------------

Functional inputs are sampled, and outputs launched, on the rising edge of clk_ln. The words of
each lane are timed at the pins against that lane's forwarded copies of clk_ln
(`Word interface timing`_).

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_ln``
     - in
     - 1
     -
     - 1 GHz lane clock, the reference for every other functional port
   * - ``rx_data_0`` to ``rx_data_7``
     - in
     - 64 each
     - rx_clk_k
     - raw downstream word of lane k, one per cycle
   * - ``rx_clk_0`` to ``rx_clk_7``
     - out
     - 1 each
     -
     - copy of clk_ln on which the SerDes launches lane k's receive words, low while scan_mode is 1
   * - ``tx_data_0`` to ``tx_data_7``
     - out
     - 64 each
     - tx_clk_k
     - scrambled upstream word of lane k, one per cycle, from a register
   * - ``tx_clk_0`` to ``tx_clk_7``
     - out
     - 1 each
     -
     - copy of clk_ln on which the SerDes samples lane k's transmit words, low while scan_mode is 1
   * - ``rst_ln_n``
     - in
     - 1
     - clk_ln
     - block reset, active low, synchronous
   * - ``rst_fr_n``
     - in
     - 1
     - clk_ln
     - frame-domain reset, active low, synchronous
   * - ``rst_q_n``
     - in
     - 1
     - clk_ln
     - scheduler-domain reset, active low, synchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock, asynchronous to clk_ln
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects scan_clk for all three internal clocks, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable. It also opens every clock gate, so it must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - chain inputs, chain k running through lane k
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - chain outputs, 0 in the RTL because the chains are stitched after synthesis

Lane partition ports
--------------------

The lane takes no parameter from the top. Its deskew depth is the local parameter
``DESKEW_DEPTH`` = 15. The top drives ``clk_ln``, ``clk_fr``, both resets, ``rx_pad``,
``rx_start``, ``tx_frame`` and ``tx_last`` alike for all eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 60

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_ln``
     - in
     - 1
     -
     - lane clock
   * - ``clk_fr``
     - in
     - 1
     -
     - frame clock, rising edges on every other clk_ln rising edge
   * - ``rst_ln_n``
     - in
     - 1
     - clk_ln
     - clk_ln-side reset, synchronous, from the reset staging of the top
   * - ``rst_fr_n``
     - in
     - 1
     - clk_fr
     - clk_fr-side reset, synchronous
   * - ``rx_data``
     - in
     - 64
     - clk_ln
     - raw receive word, registered inside the lane
   * - ``rx_frame``
     - out
     - 128
     - clk_fr
     - deskewed entry, registered, word0 in [63:0] and word1 in [127:64]
   * - ``rx_crc``
     - out
     - 32
     - clk_fr
     - zero-preset CRC of the rx_frame beside it
   * - ``rx_valid``
     - out
     - 1
     - clk_fr
     - reading has started and rx_frame holds an entry
   * - ``rx_lock``
     - out
     - 1
     - clk_fr
     - block alignment locked, 0 while rst_fr_n is low
   * - ``rx_marker``
     - out
     - 1
     - clk_fr
     - one-cycle pulse for each completed entry whose word0 is MARKER
   * - ``rx_phase``
     - out
     - 1
     - clk_fr
     - with rx_marker, 1 when that entry completed on a clk_ln edge that is also a clk_fr edge
   * - ``rx_pad``
     - in
     - 1
     - clk_fr
     - receive pad, which delays the received word stream by one word before the entry write.
       The transmit pad is its complement.
   * - ``rx_start``
     - in
     - 1
     - clk_fr
     - load the read pointer and start reading
   * - ``tx_frame``
     - in
     - 128
     - clk_fr
     - upstream share for one clk_fr cycle, word0 in [63:0]
   * - ``tx_last``
     - in
     - 1
     - clk_fr
     - tx_frame is the last frame of a group, and its word1 is the control word
   * - ``tx_data``
     - out
     - 64
     - clk_ln
     - scrambled transmit word, registered
   * - ``scan_in``, ``scan_en``
     - in
     - 1 each
     - scan_clk
     - no function in the RTL
   * - ``scan_out``
     - out
     - 1
     - scan_clk
     - 0 in the RTL

Times in the following table are clk_ln edges in ns.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Timing
   * - entry write
     - rx_data is registered at every clk_ln edge. An entry is complete at the edge 4 ns after
       the start of the cycle that delivers the last bit of its word1, or 5 ns with the
       receive pad on. Entries are written whenever the lane is locked, also while rst_fr_n
       is low.
   * - marker
     - rx_marker is high for the clk_fr cycle that starts 1 ns after a marker entry completes
       on an edge that is not a clk_fr edge (rx_phase = 0), or 2 ns after one that completes on
       a clk_fr edge (rx_phase = 1). A word0 equal to MARKER in traffic also raises it.
   * - start
     - When rx_start is sampled high at clk_fr edge S, the lane reads the entry four places
       after the most recent marker entry (one completed at least 2 ns before S) into rx_frame
       at S + 2, and one entry per clk_fr cycle after that. rx_valid is 1 from S + 2 until
       rst_fr_n. A later rx_start reloads the read pointer in the same way. Before the first
       start, rx_frame holds arbitrary entries.
   * - start contract
     - The top raises rx_start for the clk_fr cycle that comes two cycles after the one in
       which the rx_marker of the latest lane is high with rx_phase = 0. Every lane then reads
       each entry into rx_frame 1 ns after the latest lane completes it.
   * - transmit
     - tx_frame and tx_last are sampled at clk_fr edge S. Word0 is on tx_data from the clk_ln
       edge S + 3 and word1 from S + 4, each one edge later with the transmit pad on. For a
       frame with tx_last = 1, bits [127:96] are replaced by the lane CRC of the group that
       this frame ends (`Upstream group`_). The group CRC starts with the first frame sampled
       after rst_fr_n is released and after each tx_last.
   * - pads
     - rx_pad sampled at clk_fr edge P sets the receive pad from the clk_ln edge P + 1, and the
       transmit pad for the tx_frame sampled at P. A change repeats or drops one word in each
       direction.
   * - resets
     - rst_ln_n resets block alignment, the deskew write side and the receive pad. rst_fr_n
       resets the read side, rx_lock, rx_marker, rx_phase, the pad setting and the transmit
       side. While rst_fr_n is low the scrambler history is held at all ones and tx_data
       carries all ones.

Clocks and time base
--------------------

clk_ln is the only functional clock at the ports. An internal divider produces clk_fr (500 MHz)
and clk_q (250 MHz), whose rising edges coincide with clk_ln rising edges. Times in this
document are in ns at clk_ln port edges. A block reset sets the divider phase. When a is the
first clk_ln edge at which rst_ln_n is sampled low, the divider is cleared at a + 2, clk_fr and
clk_q rise together at a + 3, and from then on clk_fr rises every 2 ns and clk_q every 4 ns,
during the reset and after it. At power-up, with rst_ln_n low from the first clk_ln edge, the
divider phase is free. rst_fr_n and rst_q_n do not touch the divider. In scan mode all three
clocks are taken from scan_clk and every forwarded clock is held low. Shift mode is otherwise
outside this specification.

frame_time is an internal 16-bit count of clk_fr cycles that sets the upstream group grid and
the due times. The block reset holds it at 0. When b is the last clk_ln edge at which rst_ln_n
is sampled low, frame_time is 0 in the clk_fr cycle that starts at the first clk_q edge at or
after b + 6, and it increments in every clk_fr cycle after that, modulo 65,536. It is even in
the clk_fr cycles that start on a clk_q edge. No other reset affects it.

The upstream path carries two 64-bit words per clk_fr cycle. Word-time w = 2 × frame_time + h
names them, with h = 0 for the first and 1 for the second word. A word-time is 1 ns long and
holds one 512-bit word, 64 bits on each lane. Let t0 be the clk_q edge at which frame_time is 0,
and count w without wrapping. An edge inside the block is named by the word-time that starts
there, so edge I is at t0 + I and starts the clk_fr cycle in which frame_time = I / 2.
Word-time w is on the east pins in the clk_ln cycle that starts at t0 + w + 6 + p, where p is
the transmit pad (`Training`_).

Word interface timing
---------------------

The SerDes runs each lane's words on copies of clk_ln that the block forwards beside that lane's
pins: rx_clk_k on the west edge in the middle of rx_data_k, and tx_clk_k on the east edge in the
middle of tx_data_k. Each copy leaves the block with part of its clock tree's insertion delay, so
the budgets below count from the forwarded clock's rising edge at its pin, and no budget assumes
an insertion delay at the clk_ln pin. The forwarded clocks run at clk_ln's frequency with a phase
to clk_ln that is fixed by the layout. Cycle numbering in this document is unchanged: the word
that the SerDes launches on the rx_clk_k edge that follows clk_ln port edge i is the word of
cycle i, and the transmit word of cycle i is sampled on the tx_clk_k edge that follows clk_ln port
edge i + 1.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Reference
     - Requirement
   * - ``rx_data_k``
     - rising edge of rx_clk_k at its pin
     - The SerDes launches each word on an rx_clk_k edge and holds it stable from 400 ps after
       that edge until the next edge (input delay 0 to 400 ps). The block captures it with that
       next edge.
   * - ``tx_data_k``
     - rising edge of tx_clk_k at its pin
     - The block launches each word so that it is stable from 450 ps before a tx_clk_k edge until
       30 ps after it. The SerDes samples it on that edge and needs at most 450 ps of setup and
       30 ps of hold at the pins (output delay 450 ps, minimum output delay -30 ps).

The SerDes owns everything beyond the pins. Its receive launch path and its transmit capture
flops must meet the figures above at the pins, including its own distribution of rx_clk_k and
tx_clk_k from the pin, which is why each lane and direction has a clock of its own. It moves
words between the forwarded clocks and its own PLL clock through an elastic buffer, since the
phase between them is fixed but not known before the layout is done. The 400 ps and 450 ps
budgets count from the forwarded clock pins at every corner, and setup and hold are signed off
with 30 ps and 10 ps of uncertainty on each forwarded clock.

While scan_mode is 1 every forwarded clock is held low, so the SerDes never sees scan_clk.

Downstream lanes
----------------

Each downstream lane is a stream of 64-bit words, one per clk_ln cycle. Raw stream bit 64i + b
is bit b of the word on rx_data_k in cycle i. The host scrambles each lane with the
self-synchronous scrambler x^58 + x^39 + 1, s[n] = d[n] XOR s[n-39] XOR s[n-58], taking the bits
of each word in increasing index and the words in time order. The block descrambles with d[n] =
s[n] XOR s[n-39] XOR s[n-58], so the host may start its scrambler in any state. The upstream
lanes use the same scrambler, reset to all ones.

A lane may be shifted by a bit offset o (0 to 63) and by whole words. Aligned word j is raw
stream bits 64j + o to 64j + o + 63, so with o greater than 0 its last bit arrives in the next
raw word. The block finds o by searching for MARKER = 64'h4B65_A7C3_1E9D_F082 after
descrambling. It tries each offset for 80 words, starting at offset 1 and ending at offset 0, so
alignment takes at most 5,120 clk_ln cycles while the training pattern is sent. The offset then
holds until the next block reset.

The training pattern repeats every 32 entries (64 words) and is sent on all lanes at the same
time. Entry 0 is word0 = MARKER followed by word1 = ~MARKER, and entries 1 to 31 are zero. Every
frame, like every training entry, is sent as one entry of two words per lane, word0 first. The
marker word starts an entry and entries follow without gaps, so frames keep the two-word grid
that the training pattern sets. After training the host sends one frame in every clk_fr cycle. A
frame without commands is accepted like any other and serves as filler.

The arrival edge T of a frame is the start of the clk_ln cycle in which the last bit of its
word0 is on the rx_data port of the latest lane. The lanes of one frame may arrive at different
times. For the same word, the cycles that deliver its last bit on the eight lanes may be at most
29 ns apart (2 × DESKEW_DEPTH - 1). Within that range the skew does not change the latency. Up
to 32 ns the block still trains and sets trained, but each entry of the earliest lane is
overwritten by the one 30 ns later before it is read, so a frame is accepted only when its share
on that lane equals that of the frame 30 ns later, and is otherwise discarded with ds_nak = 1.
From 33 ns training may not complete, and when it does, which frames are accepted is free.

Downstream frame
----------------

Lane k carries frame bits 128k to 128k + 127, with word0 = bits [128k+63:128k] and word1 = bits
[128k+127:128k+64]. The read slots are s = 0 to 3. Bits marked zero are sent as zero and
ignored.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - frame sequence number
     - must equal ds_expected for the frame to be accepted
   * - [8]
     - ack_valid
     - the acknowledgement fields are valid
   * - [9]
     - nak
     - with ack_valid, a NAK of ack_seq instead of an ack
   * - [17:10]
     - ack_seq
     - For an ack, every upstream group up to and including ack_seq has been received. For a
       NAK, every group before ack_seq has been received and the block resends from ack_seq.
   * - [21:18]
     - read valid
     - bit 18 + s set when read slot s holds a read
   * - [22]
     - write valid
     - the frame holds a write
   * - [23]
     - config valid
     - the frame holds a configuration packet
   * - [63:24]
     - zero
     -
   * - [64(s+1)+7 : 64(s+1)]
     - tag of read slot s
     - returned with the line
   * - [64(s+1)+39 : 64(s+1)+8]
     - byte address of read slot s
     - `Line addressing`_
   * - [64(s+1)+63 : 64(s+1)+40]
     - zero
     -
   * - [351:320]
     - write byte address
     - `Line addressing`_
   * - [359:352]
     - configuration register address
     - `Configuration registers`_
   * - [375:360]
     - configuration data
     -
   * - [383:376]
     - zero
     -
   * - [895:384]
     - write data
     - line byte i in bits [384+8i+7 : 384+8i]
   * - [991:896]
     - zero
     -
   * - [1023:992]
     - CRC
     - `CRC`_

The commands of one frame take effect in the order read slot 0, 1, 2, 3, write, configuration.

Line addressing
---------------

Reads and writes address whole 64-byte lines. Byte address bits [5:0] and [31:16] are ignored,
so the 64 KB window aliases over the whole address space.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Bits
   * - line (0 to 1023)
     - byte address [15:6]
   * - group (0 to 3)
     - line[1:0]
   * - bank within the group (0 to 3)
     - line[3:2]
   * - bank id (0 to 15)
     - line[3:0], so bank id b belongs to group b[1:0]
   * - line within the bank (0 to 63)
     - line[9:4]

CRC
---

Both directions use CRC-32 with polynomial 0x04C11DB7, without reflection or final inversion,
fed with bits in increasing index. One step for an input bit x updates the 32-bit register c as
follows:

1. f = c[31] XOR x.
2. c = (c shifted left by one) modulo 2^32.
3. If f is 1, c = c XOR 0x04C11DB7.

A downstream frame is sealed as follows:

1. Set c to 0xFFFFFFFF.
2. Feed frame bits 0 to 991.
3. Place c[31 - j] in frame bit 992 + j for j = 0 to 31, so that c[31] is in bit 992 and c[0]
   in bit 1023.

A frame is good when the same computation over all 1024 bits leaves c = 0. An all-zero frame is
therefore bad. Each upstream lane seals its share of a group with the same preset and placement
(`Upstream group`_). The following values check an implementation. The CRC fields are given as
32-bit values whose bit 0 is the lowest frame bit of the field.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Input
     - Result
   * - downstream frame with bits 0 to 991 zero
     - bits [1023:992] = 32'hEA28_F1F3
   * - downstream frame with sequence number 1, read slot 0 valid, tag 8'h5A, byte address
       32'h1234_5678, all other bits zero
     - bits [1023:992] = 32'h36FC_2A5A
   * - upstream lane 0 of a group without lines (line words zero, content bits [31:0] =
       32'h0000_5AC3)
     - control word = 64'hFE3E_9C79_0000_5AC3

Upstream group
--------------

The block sends groups of four upstream frames (eight word-times) back to back. A group starts
at a word-time w with w mod 8 = 0, which is where frame_time[1:0] = 0. Word-times 0 to 6 of a
group can each hold one 64-byte line, with line bit j in bit j of the word-time, so lane k
carries line bytes 8k to 8k + 7. A line word-time without a line is zero. Word-time 7 is the
control word-time. In it, lane k sends the 64-bit control word {CRC, content[32k+31:32k]}, the
lane CRC in bits [63:32] and a 32-bit share of the 256-bit content in bits [31:0].

Each lane computes its CRC over its words 0 to 6 (bits 0 to 63 each) and then bits [31:0] of its
control word, with preset 0xFFFFFFFF, and places c[31] in control word bit 32 and c[0] in bit
63. The same computation over all 512 bits that the lane sends in a group leaves zero. A group
is received correctly when all eight lane CRCs are good and the sync field is correct. Stored
fields are fixed when a group is first sent and repeated unchanged when it is replayed, apart
from the sequence number of a spoiled group (`Upstream fault injection`_), whose replay carries
the stored number. Current fields are sampled anew for every group sent, new or replayed.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Content bits
     - Field
     - Kind
   * - [15:0]
     - sync, 16'h5AC3
     - stored
   * - [16]
     - seq_valid, the group is sequenced
     - stored
   * - [24:17]
     - group sequence number, 0 when seq_valid = 0
     - stored
   * - [31:25]
     - line_valid, bit 25 + i set when word-time i holds a line
     - stored
   * - [87:32]
     - tag of the line in word-time i in bits [32+8i+7 : 32+8i], and 0 for a word-time without
       a line
     - stored
   * - [95:88]
     - ds_expected, the sequence number of the next downstream frame to be accepted
     - current
   * - [96]
     - ds_nak, a frame was discarded since the last accepted one
     - current
   * - [97]
     - trained
     - current
   * - [98]
     - credit_error, set by a dropped command (`Credits`_)
     - current
   * - [99]
     - zero
     -
   * - [103:100]
     - sched_resets, the number of scheduler-only resets modulo 16 (`Resets`_)
     - current
   * - [127:104]
     - read credits returned, cumulative modulo 64, group g in bits [104+6g+5 : 104+6g]
     - current
   * - [143:128]
     - write credits returned, cumulative modulo 16, group g in bits [128+4g+3 : 128+4g]
     - current
   * - [255:144]
     - zero
     -

The ds_expected and ds_nak fields of a control word reflect every frame whose arrival edge is at
least 20 ns before the start of the cycle in which that control word-time is on the east pins,
and no later frame.

A group in which at least one word-time holds a line is sequenced. It takes the next group
sequence number (modulo 256, from 0 after a clk_fr domain reset) and is written to the replay
ring. A group without lines is unsequenced, is not stored or replayed, and still carries the
current fields, so status and credits keep flowing while new sequenced groups are held back. The
host finds the group boundaries from the sync field of lane 0 and good lane CRCs. They stay
fixed from trained = 1 until the next clk_fr domain reset. The first group after a clk_fr domain
reset can fail its CRC.

Protocol
--------

Downstream frames
~~~~~~~~~~~~~~~~~

The check edge of a frame is the first clk_fr edge at or after T + 8, where T is its arrival
edge. The block accepts a frame when its CRC is good, its sequence number equals ds_expected,
the block is trained and no domain reset is in effect in the clk_fr cycle that starts at the
check edge. The commands of an accepted frame reach the scheduler and the bank store at its
release edge, 4 ns after the check edge, and ds_expected increments modulo 256. Every other
frame that the block reads is discarded and sets ds_nak, which stays set until the next frame is
accepted. The block reads a frame in every clk_fr cycle from the start of reading until the next
clk_fr domain reset, so training entries read after the start set ds_nak as well, and ds_nak is
usually 1 in the first control words that show trained = 1.

The acknowledgement fields of every frame with a good CRC are acted on, whether the frame is
accepted or not. This includes frames refused during a clk_q domain reset.

The host sends frames in sequence order. When a control word shows ds_nak = 1, it resends from
ds_expected and then holds off further resends for at least one round trip, because the frames
already in flight set ds_nak again. It resends nothing else. It keeps fewer than 256 frames
beyond ds_expected, since sequence numbers have 8 bits.

Upstream groups and rewind
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host takes sequenced groups in sequence order. It discards a sequenced group whose number is
not the one it expects, and any group that fails its CRC or sync. It may use the current fields
of every good group. In every frame it sends either an ack of the last group received in order
or a NAK of the group it expects. When it discards a sequenced group that passes its CRC and
sync checks and whose number is neither the one it expects nor one that it has already
received, it sends a NAK of the group it expects from its next frame on. It repeats the NAK in
every frame until that group arrives.

The unacknowledged window runs from the oldest unacknowledged sequenced group to the last one
sent. A group counts as sent for an ack or NAK whose frame arrives less than 20 ns before the
start of the cycle in which the group's first word is on the east pins. An ack of a group in the
window acknowledges that group and every earlier one. A NAK of g acknowledges every group before
g when g is in the window or is the next sequence number to be sent. Other acks and NAKs are
ignored. A NAK of a group g in the window starts a rewind unless it is ignored as described
below. A rewind proceeds as follows:

1. The scheduler stops issuing reads at once.
2. Groups that already hold reserved word-times, at most two, are sent and stored as usual.
3. From the next group boundary, the groups from the oldest one still unacknowledged at that
   boundary to the newest sequenced group are read from the ring and sent with their stored
   fields and current fields. No other group is sent meanwhile. The oldest unacknowledged group
   is g unless an acknowledgement arrived while the rewind waited, and when every group has been
   acknowledged by then nothing is replayed. An acknowledgement counts when its frame arrives
   at least 25 ns before the start of the cycle in which the first replayed word is on the east
   pins.
4. New groups follow the last replayed group, and reads issue again in time for them.

The first word of the replayed group is on the east pins in the cycle that starts 25 to 35 ns
after the arrival edge of the NAK that starts the rewind, with either transmit pad. Of this,
25 ns is the fixed path from the arrival edge through the ring to the pins, and up to 10 ns is
the wait for the next group boundary or for a group that already holds reserved word-times.

A NAK that arrives while a rewind is pending or in progress is ignored apart from its
acknowledgement. For a NAK of a group other than that of the rewind, the rewind is in progress
until 20 ns before the start of the cycle in which the last word of the last replayed group is
on the east pins, and a NAK whose frame arrives later is judged like any other. A NAK of the
group of the last rewind is also ignored while the hold-off runs, that is while the arrival edge
of its frame is no more than 109 ns after the start of the cycle in which the first word of the
replayed group is on the east pins. Inside the block the hold-off lasts 66 clk_fr cycles from
the first read of the ring. A NAK of that group arriving later starts another rewind if the
group is still unacknowledged, and the host discards the groups it receives twice by their
sequence numbers. A NAK of the next sequence number, for which nothing is to be resent, is only
an acknowledgement. A host that has reads outstanding but receives no sequenced group for a
while can therefore send a NAK of the group it expects. The block replays that group if it was
sent and lost, and otherwise takes the NAK as an acknowledgement.

The replay ring holds 64 groups. The scheduler starts reserving word-times in a new group only
while the unacknowledged sequenced groups and the groups that hold reservations but have not
been sent number fewer than 64. When the host withholds acknowledgements, reads wait in the
scheduler and unsequenced groups keep carrying the current fields. No reserved line is dropped.

Upstream fault injection
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the block can spoil one chosen sequenced group on its first transmission, so
that a host's replay handling can be tested without a faulty host or channel. A configuration
packet to address 8'h12 with data bit 8 set arms the injection for the group sequence number in
data bits [7:0]. While the register is armed, the next sequenced group with that number that is
sent for the first time leaves with bit 7 of its sequence number inverted (content bit 24, bit
24 of the control word of lane 0). Everything else in the group is sent as for an intact group.
Its line data, line_valid, tags, sync and current fields are unchanged, and the lane CRCs are
computed over the words as sent, so the group passes its CRC and sync checks. The replay ring
holds the intact group, and every replay sends it unchanged. A packet with data bit 8 clear
disarms the register without spoiling anything.

Each group is judged at its judging edge J, the clk_fr edge at or before the point 11 ns ahead
of the start of the cycle in which its control word-time is on the east pins. For the group that
starts at word-time 8n this is t0 + 8n + 2 with either transmit pad. A packet therefore applies
when its release edge is at least 11 ns (transmit pad 0) or 12 ns (transmit pad 1) ahead of
that cycle. The group is judged against
the value written by the last packet whose release edge is at or before J. When the group is
spoiled, the register disarms at J (bit 8 is cleared and bits [7:0] keep their value), and the
value of a packet released after J stands.

When the spoiled group is the one that the host expects, the host discards it because its
number is not the expected one, and NAKs it by the rules of `Upstream groups and rewind`_. When
the host is waiting for an earlier group, the spoiled group is discarded with the others and
arrives intact with the replay of that earlier group, and no NAK of its own number follows. The
register cannot be read back. A host knows that its injection has happened when it receives a
sequenced group with good CRC and sync whose number is the armed number XOR 8'h80. With at most
64 unacknowledged groups, that number lies 65 to 128 behind the number that the host expects,
where no intact group can lie.

The register changes no read's issue or placement. A spoiled group leaves in the word-times and
with the lines that it would have had intact, so every read leaves the east pins as it would
without the register. What follows is caused by the host's NAK, as for any rewind. The reads of
the spoiled group and of the groups sent after it until the replay reach the host with the
replay, and reads held back by the rewind leave after it. `Read latency`_ applies to every read
that no replay or rewind affects.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a packet arms the number of a group that is being assembled, or whose control
       word-time is still to be sent
     - The group is spoiled when the packet's release edge is at or before the group's
       judging edge. Otherwise it leaves intact and the next group with that number is
       spoiled.
   * - a packet arms a number that has already been sent
     - The next group with that number, 256 sequence numbers later, is spoiled.
   * - a rewind is pending or in progress when the packet is released, or the armed number is
       that of a group in the replay
     - A replayed group is never spoiled. The groups that already hold reserved word-times
       and are sent for the first time before the replay are judged as above. Otherwise the
       register stays armed for the next group with the number that is sent for the first
       time after the replay, 256 numbers later when the number is in the replay.
   * - the host NAKs the spoiled group while another rewind is pending or in progress
     - The NAK is ignored apart from its acknowledgement. That rewind's replay contains the
       spoiled group and delivers it intact.
   * - the host NAKs the spoiled group during the hold-off of an earlier rewind
     - The hold-off ignores only NAKs of that rewind's group, so the NAK starts a rewind with
       the timing that `Upstream groups and rewind`_ gives.
   * - packets to 8'h12 in two consecutive frames
     - The later packet replaces the earlier. A group whose judging edge is at or after the
       first release edge and before the second is judged against the first packet, and a
       group judged at or after the second release edge against the second. A spoil never
       clears the value of a packet released after its judging edge.
   * - a packet released 2 ns after the judging edge of a spoiled group
     - It does not apply to that group, and its value stands.
   * - unsequenced groups
     - They are never compared and never spoiled.
   * - block reset (rst_ln_n) or clk_fr domain reset (rst_fr_n) while armed
     - The register is cleared to 0 and nothing is spoiled. The first frames after the reset
       find it disarmed, and upstream sequence numbers restart at 0.
   * - clk_q domain reset (rst_q_n) alone while armed
     - The register keeps its value and stays armed. The first group with the number that is
       sent for the first time during or after the reset is spoiled.
   * - the first frame after any reset
     - It is accepted or refused as `Resets`_ states. An accepted packet in it arms the
       register as in any other frame.

Credits
~~~~~~~

Credits bound the staging FIFO and the write buffer of each group. The counters in the control
word are 0 after a clk_fr domain reset and advance as credits return.

.. list-table::
   :header-rows: 1
   :widths: 12 20 40 28

   * - Credit
     - Per group
     - Returned when
     - Counter
   * - read
     - 16, the depth of the staging FIFO
     - the read goes straight to a bank head, or it has left the staging FIFO for its bank
       queue or a bank head and so has every read staged before it, or a clk_q domain reset
       discards it
     - content [104+6g+5 : 104+6g], modulo 64
   * - write
     - 2, the depth of the write buffer
     - the write is in the SRAM
     - content [128+4g+3 : 128+4g], modulo 16

The host spends one credit of the addressed group for each read or write when it first sends a
frame, and none when it resends the frame. Its available credits are the amount per group, less
the credits spent, plus the advance of the counter since the last clk_fr domain reset.

The block polices credits. A read that arrives when the staging FIFO of its group is full,
counting the earlier reads of the same frame, is dropped by the scheduler. A write is dropped by
the decoder when two earlier writes of its group that were not dropped have not returned their
credits in the clk_fr cycle before its release edge.
Either sets credit_error, which stays set until the next clk_fr domain reset. A dropped read is
not returned, a dropped write is not performed, and the credit of a dropped command does not
return. A host that stays within its credits causes no drop.

Training
~~~~~~~~

After a block reset or a clk_fr domain reset the block is untrained and every control word shows
trained = 0. The host then sends the training pattern. The block aligns each lane (only after a
block reset, since alignment survives rst_fr_n) and waits for a cluster of marker entries from
all eight lanes within 16 clk_fr cycles. It sets its receive pad from the clk_ln phase of the
latest lane, confirms the pad with the next cluster, starts reading and sets trained. When the
host sees trained = 1 it starts frames at sequence number 0 on the entry grid. Upstream sequence
numbers restart at 0 with the reset, and the credit counters, credit_error and sched_resets are
cleared, so the host restarts its upstream sequence, acknowledgements and credits at the same
time.

The receive pad r makes the latest lane complete its entries on clk_ln edges that are not clk_fr
edges. r is 0 when the arrival edges of frames are clk_fr edges and 1 otherwise. The transmit
pad is p = 1 - r, so every read passes exactly one pad word and the latency does not depend on
the clk_ln phase of arrival. While the block is untrained the pads can change, which repeats or
drops one upstream word and moves the group boundaries at the east pins by one word-time.

Read data and ordering
----------------------

A read returns the data of the latest write to its line that was accepted before it, in frame
order and, within a frame, with the reads ahead of the write. A line that was never written
returns whatever the SRAM holds. Reads of one bank are returned in the order in which they were
accepted (frame order, then slot order). Reads of different banks can be returned in any order.
Every accepted read that is neither dropped over credit nor discarded by a reset is sent once in
a new group, and again in every replay of that group. The block returns the tag unchanged and
does not interpret it, so a host that matches lines by tag keeps the tags of its outstanding
reads distinct.

Configuration registers
-----------------------

Configuration packets write registers in the decoder. The registers cannot be read back. They
are reset to 0 by the clk_fr domain reset and are not affected by rst_q_n. Data bits above the
width of a register are ignored, and so are packets to other addresses.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 8 18 30

   * - Address
     - Register
     - Width
     - Reset
     - Unit
     - Applies to
   * - 8'h00 to 8'h0F
     - latency of the bank whose id is the address
     - 8
     - 0
     - clk_fr cycles (2 ns)
     - reads of frames after the frame that carries the packet
   * - 8'h10
     - refresh interval, 0 turns refresh off
     - 16
     - 0
     - clk_q cycles (4 ns)
     - taken by the scheduler at the first clk_q edge after the release edge of the frame
       that carries the packet
   * - 8'h11
     - refresh stall length
     - 8
     - 0
     - clk_q cycles (4 ns)
     - as the refresh interval
   * - 8'h12
     - upstream fault injection (from release 1.1): bit 8 arms, bits [7:0] hold a group
       sequence number
     - 9
     - 0
     -
     - groups whose judging edge, 11 ns ahead of the cycle in which their control word-time
       is on the east pins, is at or after the release edge of the frame that carries the
       packet (`Upstream fault injection`_)

Due time
--------

Each read receives a due time when it is decoded, due = release + latency + 8 in clk_fr cycles
modulo 65,536. Here release is frame_time in the clk_fr cycle that starts at the release edge of
its frame, and latency is the latency register of its bank. The constant 8 covers the scheduler,
the SRAM access and the line placement at the slower of the two clk_q phases of release. The
line is due in word-time 2 × due, the first word-time of the clk_fr cycle in which frame_time =
due, which is never a control word-time.

At each clk_q edge I the scheduler issues at most one read per group and places its line in one
of the word-times I + 8 to I + 11, the issue window of I. A window that ends on a control
word-time has three line word-times, and the windows of consecutive edges do not overlap. A read
is a candidate at I when it is the oldest read of its bank, every earlier write to its bank is
in the SRAM, no refresh stall, rewind or ring limit holds reads back, and its due word-time is I
+ 10 or earlier. Within a group the candidate with the earliest due time issues, the lower bank
first on a tie. The line word-times of the window go to the candidates of the four groups in
order of due time, the lower group first on a tie, and a candidate due at I + 10 is not placed
before I + 10. A line therefore never leaves before its due word-time. It leaves in it when its
read issues in time and the word-time is free, and otherwise in the earliest free line word-time
of the window in which its read issues.

Refresh
-------

When the refresh interval N is not 0, the scheduler counts clk_q edges. Edge 0 is the clk_q edge
at which the clk_q domain reset is released or at which the scheduler takes a nonzero N in place
of 0. At every N-th edge a stall of S clk_q cycles starts, S being the stall length, and no read
issues at the S clk_q edges that follow, and a stall that starts ends one that is still running.
A new nonzero N keeps the count, so the next stall starts at the edge at which the count reaches
the new N, or at the next edge when it is already past it. A new S applies from the next stall.
The scheduler counts with a new N or S from the clk_q edge after the one at which it takes it.
Writes continue during a stall. A stall length of N or more holds reads permanently, and after N
is set to 0 no stall holds reads from the second clk_q edge after the one at which the scheduler
takes it. A read held by a stall issues after it, possibly after its due word-time, and keeps its
order. No read is lost.

Read latency
------------

Read latency is counted from the arrival edge of the frame that carries the read to the start of
the clk_ln cycle in which the word-time of its line is on the east pins. A line that leaves in
its due word-time has a latency of 35 ns plus 2 ns per unit of bank latency in the RTL. This
holds for every read across the deskew range, both pad settings and all four clk_ln phases of
arrival relative to clk_q. The requirement is a latency of at most 46 ns at zero bank latency
without refresh, replay or contention, identical for every read, on the RTL and on the routed
netlist. A read is free of contention when no other read is due in the same issue window at or
before its due word-time, no other read of its group is due in the same issue window, no earlier
read of its bank is due after it, no write to its bank accepted before it is still buffered, and
no refresh stall, rewind or ring limit is in effect. Reads of one bank released 4 ns or more
apart, of which the later one is due no earlier, are free of contention with each other. The
stage budget is in the implementation plan, section Read latency.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - read and write of one line in one frame
     - The read returns the line as it was before the write.
   * - write, then a read of the same line in a later frame
     - The read returns the written data, whatever the bank latency. Because it waits for the
       write to reach the SRAM (`Due time`_), it can leave after its due word-time.
   * - read, then a write of the same line in a later frame
     - The read returns the data from before the write, whatever the bank latency. The write
       waits in the write buffer of its group until every earlier read of its bank has issued.
   * - two writes of one line
     - They are performed in frame order.
   * - frames with one sequence number
     - The first one accepted is executed. Every later one is out of sequence, so it is
       discarded and sets ds_nak (`Downstream frames`_).
   * - two reads of one bank, of one line or two
     - They are returned in the order of acceptance.
   * - reads of different banks
     - The order is free. Each read is returned once per transmission of its group.
   * - reads of one group due in one issue window
     - The group issues one of them at each clk_q edge, so the later one leaves in a following
       window (`Due time`_).
   * - reads and buffered writes of one group (its two SRAM slots)
     - The SRAM pair of a group has a write slot and a read slot in every clk_q cycle. A
       buffered write takes the write slot, or the read slot when the group issues no read.
       When both entries of the write buffer of a group are ready to be written, one group per
       window that ends on a control word-time gives up its read at the clk_q edge of that
       window, the groups taking turns, and no group gives up its read in two consecutive
       windows that end on a control word-time. Reads are delayed by at most one clk_q cycle
       by this rule and keep issuing. A buffered write is in the SRAM at the first clk_fr edge
       that is at least 4 ns after its release edge and 4 ns after the clk_q edge at which the
       last earlier read of its bank issues, and at which its group reads no line, the older
       ready write first. A read that waits for it can issue from the second clk_q edge after
       that edge.
   * - NAK during a rewind
     - It is ignored apart from its acknowledgement, as is a repeated NAK of the rewound group
       during the hold-off (`Upstream groups and rewind`_).
   * - configuration packet and reads
     - Each setting applies as given in `Configuration registers`_, and reads already accepted
       keep their due time. A read in the frame that carries a latency packet for its bank
       uses the earlier latency. A packet does not delay, drop or reorder any command.
   * - two configuration packets to one register
     - The packet of the later frame is the one that stays.
   * - reads held by a refresh stall
     - When the stall ends, each group issues its held reads in the order of due time, the
       lower bank first on a tie and the reads of one bank in the order of acceptance. Writes
       are not held (`Refresh`_).
   * - full write buffer
     - The write is dropped and sets credit_error (`Credits`_). Its line keeps its data, and
       later reads of its bank do not wait for it.
   * - full staging FIFO
     - The read is dropped and sets credit_error (`Credits`_).
   * - full bank queue (32 reads of one bank waiting in the tag memory)
     - The staging FIFO of the group stops at the next read of that bank, so read credits of
       the group stop returning and the host stops sending reads to the group. Nothing is
       lost.
   * - full ring
     - No read issues until acknowledgements make room (`Upstream groups and rewind`_). Queues
       and then credits back up to the host. Nothing is lost.
   * - frame during a domain reset
     - The frame is refused (`Resets`_).
   * - frame accepted before a clk_q domain reset and released during it
     - Its reads are discarded unless they issued, as for every read accepted before the reset.
       Its write is performed, and later reads of the line return the written data.
   * - reset inputs low at the same time
     - Each domain reset follows the union of the requests that drive it (`Resets`_).

Resets
------

The three reset inputs are active low and synchronous to clk_ln. Each is registered twice and
then drives domain resets. rst_ln_n drives all three domains, rst_fr_n the clk_fr and clk_q
domains, and rst_q_n the clk_q domain only. A domain reset is a register on its own clock that
stays asserted for two further cycles of that clock after the last cycle in which it sees the
request. The requests are stretched to two clk_ln cycles for clk_fr and four for clk_q, so a
one-cycle pulse on any input resets each of its domains for three cycles of the domain clock. In
the following table a and b are the first and last clk_ln edges at which the input is sampled
low. When more than one input is low at a time, each domain reset follows the union of the
requests that drive it, and a and b are taken over that union. After rst_ln_n the clk_fr and
clk_q edges are those of the new divider phase.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Domain reset
     - Asserted at
     - Released at
   * - clk_ln domain
     - a + 2
     - b + 5
   * - clk_fr domain
     - the first clk_fr edge at or after a + 2
     - 6 ns after the last clk_fr edge at or before b + 3
   * - clk_q domain
     - the first clk_q edge at or after a + 2
     - 12 ns after the last clk_q edge at or before b + 5
   * - refusal of frames
     - the first clk_fr edge at or after a + 2
     - with the clk_q domain

.. list-table::
   :header-rows: 1
   :widths: 12 36 22 30

   * - Input alone
     - Resets
     - Keeps
     - Seen by the host
   * - rst_ln_n
     - everything, including block alignment, the divider phase and frame_time
     - the contents of the data SRAMs
     - as for rst_fr_n, and every lane must be aligned again
   * - rst_fr_n
     - the clk_fr and clk_q domains: lane read and transmit sides, frame receiver, decoder and
       configuration registers, scheduler, bank store and its buffered writes, response
       builder, replay ring, sequence numbers, credit counters, credit_error, sched_resets
     - block alignment, deskew entry writes, the divider, frame_time, the contents of the data
       SRAMs
     - all ones on every upstream lane in the clk_ln cycles that start from 4 ns after the
       clk_fr domain reset is asserted to 3 ns after it is released, then groups with
       trained = 0, and training (`Training`_)
   * - rst_q_n
     - the scheduler: staging FIFOs, bank queues and heads, refresh counter, issue
     - everything else, including configuration, buffered writes, sequence state and credits
     - frames refused with ds_nak = 1, and the effects on reads and sched_resets given below

No frame is accepted while a domain reset or its hold is in effect at its check edge. A refused
frame is not executed and does not advance ds_expected. During rst_q_n alone the block stays
trained, so refused frames set ds_nak and the host resends them from ds_expected. After a block
or clk_fr domain reset the block is untrained and the host trains it again.

At a block or clk_fr domain reset every outstanding read is lost, and a buffered write is lost
unless it is already in the SRAM. Once the host has seen the write credits of a group return for
all of its writes, they are all in the SRAM and survive. A line with a write still outstanding
at the reset holds either its old or its new data.

At a clk_q domain reset alone, reads that issued no later than the clk_q edge at which it is
asserted are returned normally. Every other read accepted before the reset is discarded and not
returned, and its read credit returns if it has not already. At the pins, a read accepted before
the reset is first sent no later than in the clk_ln cycle that starts 23 ns after a, or not at
all. Buffered writes and later writes complete without waiting for discarded reads. sched_resets
increments modulo 16 when the reset ends, unless a clk_fr domain reset occurred during it.

The first access after each reset behaves as follows:

* After rst_q_n, the first frame accepted is the first one in sequence whose check edge is at or
  after the release R of the clk_q domain reset, which is a frame whose arrival edge is at or
  after R - 9. A frame with its check edge at R - 2 is refused. The reads of the first accepted
  frame see every write accepted before the reset and have the normal latency.
* After rst_fr_n or rst_ln_n, the first frame accepted is sequence number 0 after trained = 1.
  It sees the configuration registers at 0 and every write that reached the SRAM before the
  reset.

Simulation notes
----------------

* The clock_buffer and clock_delay wrappers carry a 40 ps delay in the RTL, so the three
  internal clocks switch in one time step 40 ps after the clk_ln port edge. A testbench drives
  inputs well away from the port edge, for example 200 ps after it or on the falling edge, and
  samples outputs before the next port edge.
* In four-state simulation a line that was never written reads as unknown. The unknown bits
  pass into the self-synchronous transmit scrambler and make its lanes unknown until the next
  clk_fr domain reset, so a testbench writes every line before reading it.
* A one-cycle rst_ln_n pulse with clk_ln running initializes the block from power-up in
  four-state simulation.
* scan_en is held at 0 in functional simulation. scan_mode can be high with scan_clk running
  before the first block reset, which then initializes the block as from power-up.
* The forwarded clocks rx_clk_k and tx_clk_k are taken from the clk_ln trunk, so they switch
  40 ps after the clk_ln port edge. A testbench compares them with clk_ln away from the edges.
* After a block reset, alignment and training take up to about 5.5 µs, which a testbench allows
  for before it expects trained = 1.
