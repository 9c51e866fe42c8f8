Protocol and pipeline models
============================

The link protocol and the scheduler pipeline are model-checked with two
Murphi models before their RTL is written. The message model
(``model/protocol.m``) follows frames and groups between the host and the
block: go-back-N in both directions, acks and NAKs, credits, the replay ring
and tagged reads to two banks. The pipeline model (``model/pipeline.m``)
follows the scheduler, bank store, response builder and replay control one
clk_fr edge at a time, with every table the plan gives them. Both check
ownership (each tag completes exactly once), data (a read returns the latest
earlier write to its line), order (reads complete in order within a bank)
and deadlock. The pipeline model also checks that every read is a candidate
for issue from the clk_q edge that the due time rule gives.

Both models are run by ``make model`` outside CI. What they found and the
rules they had to assume are listed below for the interface specification,
and each counterexample is listed as a testbench case.

Running the models
------------------

``model/model.mk`` is included by the top Makefile
(``include model/model.mk``). It needs the Debian package ``rumur`` and a C
compiler.

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``make model``
     - Generates each verifier with ``rumur --threads 4 --pack-state off``,
       compiles it with ``cc -O2 -mcx16`` and runs it under a 300 s limit.
       Fails unless every run reports no error.
   * - ``make model-faults``
     - Plants one fault at a time in a copy under ``build/model/faults/``.
       Fails unless the checker reports an error for every copy.
   * - ``MODEL_THREADS``, ``MODEL_SECONDS``
     - thread count (4) and time limit (300 s) of each run

Logs and generated C are written to ``build/model/``. A run that exceeds the
time limit fails, so a model that has grown past five minutes is noticed and
must be cut down.

Message model
-------------

The host sends frames, each with one command (idle, read or write) and its
current ack field. It keeps a window of unacknowledged frames, resends from
ds_expected when a good group shows ds_nak, tracks the next expected group,
NAKs it after a corrupted group or a group ahead of it, and discards
duplicates. It may hold back its acks, which fills the ring. The block
accepts a frame only in sequence, acts on the ack field of every good frame,
and sets ds_nak on every discarded frame.

Inside the block, each bank has a staging FIFO, a bank queue and a write
buffer. A read issues from the head of its bank queue once every earlier
write of its bank is done (``wr_done`` equal to its ``rd_wstamp``). A write
is done once every earlier read of its bank has issued (``rd_issued`` equal
to its ``wr_rstamp``). An issued read reserves the one line of the next
group, and the SRAM value is captured at issue. The next group may be
reserved only while unacknowledged groups plus reserved unsent groups number
fewer than the ring size. A group with a line takes the next sequence
number and is stored in the ring, and an empty group is unsequenced. A NAK
in the window stops reservations. The reserved group is then sent and the
ring is replayed from the oldest unacknowledged group. A NAK for the group
of the last rewind is ignored until the hold-off ends. Both links are FIFOs that may corrupt a bounded number of
messages, and a corrupted message always fails its CRC.

A message that the receiving state does not expect is an error: an ack
outside the window, ds_expected outside the host window, a read or write
beyond its credits, a line in an unsequenced group, or a line for a tag that
is not outstanding. Returned credits are visible to the host at once,
which admits every host that honours its credits.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - size
   * - banks (one per group), tags, line value
     - 2, 2, 1 bit
   * - frame sequence modulus, host window
     - 3, 2 frames
   * - group sequence modulus, ring
     - 4, 2 groups
   * - messages in flight per link
     - 2
   * - corrupted messages per run
     - 1
   * - reads and writes per run (tags are reused)
     - 3
   * - read credits, bank queue, write credits per bank
     - 1, 1, 1
   * - lines per group
     - 1

Deadlock is checked as a liveness property. From every reachable state, a
state must be reachable in which no read is outstanding.

Pipeline model
--------------

One rule fires per clk_fr edge. frame_time[1:0] is tracked, so every clk_q
edge, write slot, read slot and group boundary falls where it does in the
design. Each register is updated from its value before the edge. The host
inputs of the edge are a read (bank and a bank latency of 0 or
``LATENCY_MAX``) and a write, both taken from a frame released in the
previous cycle, with the read first in slot order. Acks, NAKs, refresh
stalls and the end of the hold-off are separate events between edges.
res_stop is a register, so the scheduler sees a NAK one edge late. A tag
is free for reuse in the word-time its line leaves. In the table below, E
is the clk_fr edge that loads a head and I is the clk_q edge of an issue.

.. list-table:: Pipeline timing
   :header-rows: 1

   * - step
     - rule in the model
   * - head ready
     - issue at the first clk_q edge at or after E + 4 ns
   * - head bypass
     - The first read of a bank for a clk_q edge enters a head that was free
       before the edge, when its bank has no read in the staging FIFO, in the
       tag macro or landing from it. A read released between clk_q edges
       counts for the next edge, so a read of its bank released at that edge
       is staged.
   * - staging FIFO serve
     - At each clk_q edge the front read goes to a free head of its bank when
       fewer than two reads of the bank are ahead of it and no refill lands.
       With two ahead it goes to the tag macro, when the bank queue has room.
       Reads ahead are counted after the issue of the edge: heads, a landing
       refill and the bank queue.
   * - issuing bank left without a head
     - A bank that issues from its only head, with an empty bank queue and no
       refill landing, takes its oldest staged read from anywhere in the FIFO
       into its head at the same edge, in place of the front.
   * - taken entries
     - A served read leaves its entry marked. The front passes one marked
       entry per clk_fr edge, from the clk_fr edge after the serve, and its
       read credit returns then. Up to that edge the read still counts as
       staged for the head bypass.
   * - refill
     - one per group and clk_q edge, for the bank that issues when its bank
       queue holds a read: address at the issue edge, macro read at the read
       slot, head loaded at the next clk_q edge
   * - issue
     - oldest ready head of each bank, eligible when ``wr_done`` equals its
       stamp, its due word-time is at most I + 11 and there is no stall,
       res_stop or yield
   * - placement
     - candidates in due order (ties to the lower group), each in its due
       word-time when free, else in the earliest free line word-time of
       I + 8 to I + 11
   * - data SRAM
     - A read is clocked at I + 2 ns. A buffered write takes a write slot,
       or a read slot left free by its group, when ``rd_issued`` equals its
       stamp.
   * - yield
     - a group with two writable buffered writes issues no read, unless it
       yielded at the previous clk_q edge
   * - ring rule
     - a reservation in a group without reservations needs unacknowledged
       groups plus unsent groups with reservations (the group starting at
       this edge included) below the ring size
   * - rewind
     - at the first group boundary with no reservation left, reservations
       made at that same edge included, from the oldest unacknowledged group
   * - end of rewind
     - res_stop falls when the last replayed group starts

Each read carries its due time relative to the current cycle, its stamps
and, for checking only, the value it must return and its arrival index in
its bank. The checks are the following.

.. list-table:: Pipeline checks
   :header-rows: 1

   * - property
     - check
   * - ownership
     - Every live tag sits in exactly one table, no tag is placed twice,
       and a reserved word-time leaves in a new sequenced group.
   * - data
     - the SRAM value at the read slot equals the latest earlier write
   * - order
     - a read issues only when every earlier read of its bank has issued
   * - due time
     - At every clk_q edge I without a stall, res_stop or ring limit, a read
       that is the oldest of its bank, has every earlier write of its bank in
       the SRAM and is due early enough to issue at I sits in a head from
       which it can issue at I (interface specification, section Due time).
   * - bank heads
     - A bank's heads take at most one read per clk_q edge, a held read
       counted at the edge that loads it in the design. A straight read, a
       refill and a staged read always find a free head.
   * - SRAM port
     - a read and a write never share a slot
   * - reserved lines
     - A replayed group holds no reservation and still holds its own
       sequence number. The ring never overwrites an unacknowledged group.
   * - rewind start
     - at most two new groups go out between a NAK and its rewind
   * - lone read
     - a zero-latency read that meets no other command, stall or NAK
       before its word-time issues in time and is placed exactly at word-time
       2 * due
   * - deadlock
     - work outstanding and no step for four edges while no stall, res_stop
       or full ring holds the pipeline is an error

Rumur's liveness proof was far too slow at these sizes, so the pipeline
model checks deadlock with a step counter instead. It finds states in which
nothing can move. It does not find starvation under a sustained stream,
which the testbench case for DR-10 covers.

The model is run at three sizes. The scheduler size is the file as
written. The rewind size is derived from it by ``model.mk``. The bank size
is the scheduler size with ``GROUP_COUNT: 1``, ``BANKS_PER_GROUP: 2`` and
``TAG_COUNT: 6``, and is run by hand.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - scheduler size
     - rewind size
     - bank size
   * - groups, banks per group
     - 2, 1
     - 2, 1
     - 1, 2
   * - tags
     - 4
     - 2
     - 6
   * - staging FIFO (read credits), bank queue, heads per bank
     - 2, 1, 2
     - 2, 1, 2
     - 2, 1, 2
   * - write buffer (write credits), writes sent
     - 2, yes
     - 2, no
     - 2, yes
   * - bank latency
     - 0 or 1 clk_fr cycle
     - 0 or 1 clk_fr cycle
     - 0 or 1 clk_fr cycle
   * - ring, group sequence modulus
     - 1, 2
     - 3, 6
     - 1, 2
   * - NAKs
     - no
     - yes
     - no

The scheduler size needs four tags and two read credits. Only then can a
read wait in the staging FIFO behind two full heads while a later read of
its bank arrives. The rewind size needs a ring of three. Only then can a
line reserved one edge after a NAK fall inside a replay of two groups. The
replay affects the scheduler only by holding its issue, which the
scheduler size also exercises through a full ring and refresh stalls.

With one bank per group, the front of a staging FIFO always belongs to the
bank that would take a read from behind it, so only the bank size reaches a
read taken from behind the front and a marked entry behind a live one. It
needs six tags, since a front read is held back only behind two heads and
a queued read of its own bank, while the other bank issues from its only
head with a read staged behind that front.

Results
-------

Runs used 4 threads on a shared 15-core machine, beside a sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model
     - 15,378,144
     - 58,325,931
     - 221 s
     - no error
   * - message model, 2 corrupted messages, 2 commands
     - 9,647,385
     - 36,490,857
     - 75 s
     - no error
   * - pipeline model, scheduler size
     - 2,235,919
     - 9,528,028
     - 96 s
     - no error
   * - pipeline model, rewind size
     - 1,394,161
     - 7,864,348
     - 27 s
     - no error
   * - pipeline model, bank size
     - 16,195,271
     - 127,429,126
     - 1,613 s
     - no error

``make model`` takes about 6 minutes with compilation, and
``make model-faults`` about 9. The run with two corrupted messages and the
bank size are not part of either. The bank size is made with the three
edits given above on a copy of ``pipeline.m`` and run like the others,
without the time limit. The message model is unchanged, and its run with
two corrupted messages was not repeated.

The staging of release 1.2 adds 1 to 3% to the states of the pipeline
model.

.. list-table::
   :header-rows: 1

   * - size
     - states, staging of release 1.0
     - states, staging of release 1.2
   * - scheduler size
     - 2,164,845
     - 2,235,919
   * - rewind size
     - 1,377,029
     - 1,394,161

Findings
--------

Four faults of the specification were found, together with one hazard
that the RTL must respect. Each is fixed in the models as described, and
each fix is a rule of the interface specification.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - fix
   * - read credits do not bound the bank queues
     - A read credit returns when the read leaves the staging FIFO, but
       nothing stops the FIFO when the bank queue is full. With issue held
       (ring full, refresh, a long bank latency or a rewind), the host
       spends the returned credits on more reads to the same bank. The
       message model overflows its bank queue with two reads to one bank.
       In the design, a bank holds 32 queue entries and 2 heads, and reads
       held for 510 ns at one per clk_q cycle need about 128.
     - A staged read goes to the tag macro only when its bank queue has
       room, and its read credit returns only when the front of the staging
       FIFO passes it, so the host is throttled. Reads of other banks of the
       group wait behind it, apart from the oldest read of a bank that issues
       from its only head. This cannot deadlock, since every read in the full
       queue waits only for earlier work, but the runs with one bank per
       group do not check it.
   * - the head bypass lets a read overtake an earlier read of its bank
     - An arriving read takes a free head "whenever its bank has no entry
       in the macro". An earlier read of the same bank can still sit in the
       staging FIFO, waiting for the tag macro write slot. Take reads t0 to
       t3 to one bank in consecutive frames. t0 and t1 bypass into the heads
       and t0 issues. t2 finds both heads full before the edge and enters
       the staging FIFO. t3 finds a head free and no macro entry, bypasses,
       and issues before t2.
     - Bypass only when the bank has no read in the staging FIFO, in the
       tag macro or read from the macro on its way to a head, and load at
       most one read into the heads of a bank per clk_q edge.
   * - the placement loop places a lone read early
     - The placement rule of the scheduler contract gives each free
       word-time in order to the eligible candidate with the smallest due.
       A lone zero-latency read released in a read-slot cycle
       (frame_time[0] = 1) issues at I with its due word-time at I + 10, and
       is placed at I + 8. Its latency is 2 ns shorter than that of a read
       released in a write-slot cycle, which contradicts the read-data rule
       (word-time 2 * due when free) and the equal-latency requirement.
     - Candidates are taken in due order. Each is placed in its due
       word-time when that is free, otherwise in the earliest free line
       word-time of its window.
   * - a rewind can read back an overwritten group
     - The host NAKs group g before g reaches it (after a corrupted empty
       group, for example), then acks g. The NAK raises res_stop one edge
       late, and a read issuing at that edge opens a new group. The ring
       rule now counts g as acknowledged, so the new group takes the ring
       slot of g, and the rewind "from g" replays an overwritten slot. It
       needs a full ring when the NAK arrives (three groups in the rewind
       size, 64 in the design).
     - The rewind starts at the oldest group still unacknowledged when it
       starts. If every group has been acknowledged by then, no rewind
       takes place. The hold-off names that first replayed group.
   * - hazard: reservations at the boundary edge
     - Group boundaries fall on clk_q edges, and res_stop is registered. A
       NAK decoded in the cycle before a boundary therefore still lets a read
       issue at the boundary, into the next group. A rewind started at that
       boundary drops the line. The rule "first group boundary after the
       last reserved word-time" is correct only if it counts reservations
       made at that same edge.
     - State it in the replay contract: the rewind start is decided after
       the scheduler's reservations of the same clk_q edge (``res_valid`` at
       I).

The due time check was also added to the previous version of this model,
whose staging follows release 1.0 (one bypass for the first read of a frame,
and the front of the staging FIFO to the tag macro at each write slot). It
passes there as well, at the scheduler size (2,164,845 states) and at the
bank size (19,737,493 states, 1,954 s). With one read per frame, a read is
staged only behind earlier reads of its own bank, which issue at most one
per clk_q edge, and that spacing covers the tag macro path. The reads that
release 1.2's earlier scheduler put out of time came from several reads per
frame, four banks sharing a staging FIFO and long queues, which the model
leaves out. The check therefore holds the new staging to the rule, and it
catches a staging that sends every staged read through the tag macro while
refills follow only issues, but it does not reproduce those misses.

The planted faults confirm the rest of the plan. Without the
write-after-read wait (DR-1), the pipeline model returns future data. In
the message model the missed wait shows as a deadlock instead, because the
waiting read compares ``wr_done`` for equality and the early write has
passed its stamp. Without the read-after-write wait, both models return
stale data. A ring rule that does not count reserved unsent groups
overwrites an unacknowledged group, and a res_stop that ignores a pending
NAK lets more than two new groups precede the rewind. A staging FIFO that
sends every staged read through the tag macro leaves a read outside the
heads at the edge of its due time. A bypass that ignores staged reads now loads a
bank twice at one clk_q edge before any read overtakes, so the order check
is shown by a scheduler that issues from the youngest head. With the rules
as fixed, no tag was lost or repeated, and no reserved line was dropped.

Decisions
---------

The models needed rules that the specification leaves open. Each is to be
stated there.

.. list-table::
   :header-rows: 1

   * - subject
     - decision
   * - stamps
     - A stamp is reached when the counter equals it. A counter cannot pass
       a waiting stamp, because later reads wait for the write and later
       writes wait for the read. Each modulus must exceed the largest count
       outstanding in one bank: 50 reads (16 staging, 32 queue, 2 heads)
       below 64, and 2 writes below 16.
   * - host downstream window
     - At most 255 frames unacknowledged, below the sequence modulus. A
       window equal to the modulus lets a duplicate frame be executed twice
       (planted fault).
   * - host NAK and duplicates
     - The host NAKs its expected group after a corrupted group or a
       sequenced group ahead of it. It discards older duplicates without a
       NAK, which needs a group modulus of at least twice the ring (256 and
       64). Each frame, new or resent, carries the host's current ack.
   * - host acks
     - The host may hold back acks (this is how the ring fills). Its ack
       field never moves back.
   * - NAK while a rewind is pending
     - A NAK between an accepted NAK and the start of its rewind counts as
       arriving during the rewind and is ignored, apart from its ack.
   * - hold-off
     - The hold-off starts with the rewind. Safety holds for any length,
       since a second rewind only resends. The 64 clk_fr cycles avoid a
       needless second rewind only if the round trip through the host is
       shorter, so the specification must state that bound for the host.
   * - head ready
     - A read loaded into a head at clk_fr edge E may issue at the first
       clk_q edge at or after E + 4 ns. This follows the timelines of DR-5
       and DR-8.
   * - held read
     - A read released between clk_q edges that goes straight to a head is
       loaded at its arrival edge in the model and cannot issue at the next
       clk_q edge. The design holds it in a register and loads the head at
       that clk_q edge. Both give the same first issue edge.
   * - tag macro
     - One write and one read per group and clk_q cycle. The design writes a
       read from a clk_q store register at the next write slot, and the
       model puts it in the bank queue at its serve edge. The earliest
       refill reads it two clk_fr cycles after the write.
   * - write buffer
     - A write enters the buffer at its arrival edge and can be written
       from the next slot on. Writes of one bank leave in order, and the
       oldest writable write of the group goes first.
   * - yield
     - The yield rule applies at every clk_q edge with a backlog, whether or
       not a read is ready.
   * - ring rule at an issue edge
     - Unacknowledged groups are counted before the edge. A group starting
       at this edge counts as reserved and unsent.
   * - end of a rewind
     - res_stop falls when the last replayed group starts, so the group
       after it can already carry lines.

What the models leave out
-------------------------

The message model has no time, so bank latency, refresh, round trip and
hold-off length all appear only as arbitrary delays. It leaves out training
and the three resets (rst_q discarding reads, sched_resets), configuration
packets, several commands per frame, several lines per group, and the
credit fields of the control word. A corrupted message is always detected.

The pipeline model leaves out the lanes, the frame receiver and CRC,
configuration packets (the bank latency is chosen per read instead), several
reads per frame, resets, and the data path beyond one bit per line. With one
read per frame, a bank that loads a held read never has a read at the front
of the staging FIFO, so the design's rule that such a bank takes no staged
read at that edge is never exercised. A marked entry sits at the front at a
clk_q edge with a live read behind it only in a staging FIFO of three
entries or more, so no run holds a read back behind one. Banks share a group
only in the bank size, which is not part of ``make model``. The store
register in front of the tag macro is folded into the bank queue. The model
keeps the yield rule of the pipeline timing table, whereas the design yields
only in windows that end on the control word-time, one group per window in
turn. Refresh is an arbitrary stall, the hold-off ends at an arbitrary time,
and a late read's due time is clamped, so late reads compete as equals. Bank
latency is at most one clk_fr cycle and the queues are one entry deep, which
is enough for the collisions above but leaves no long queues. Deadlock is a
four-edge step check, not a liveness proof.

Planted faults
--------------

``make model-faults`` plants each fault with one ``sed`` edit on a copy. It
expects the checker to exit with an error, and the sizes match the runs
above. With four threads the search order varies from run to run, so a
fault can be reported by another check than the one listed, which is the
report of the last run.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - checker report
   * - ``protocol_ring_rule``
     - no ring rule at issue
     - ring overwrites an unacknowledged group
   * - ``protocol_bank_queue_stall``
     - staging FIFO ignores a full bank queue
     - bank queue overflow
   * - ``protocol_read_after_write``
     - read ignores earlier writes
     - read returned stale or future data
   * - ``protocol_write_after_read``
     - write ignores earlier reads
     - liveness property violated (read never eligible)
   * - ``protocol_frame_window``
     - host window equal to the frame modulus
     - read or write beyond its credits (duplicate executed)
   * - ``protocol_accept_out_of_sequence``
     - block accepts any good frame
     - read beyond its credits (duplicate executed)
   * - ``pipeline_read_after_write``
     - read ignores ``wr_done``
     - read returned stale or future data
   * - ``pipeline_write_after_read``
     - write ignores ``rd_issued``
     - read returned stale or future data
   * - ``pipeline_write_in_read_slot``
     - write takes a read slot its group uses
     - write and read share a data SRAM slot
   * - ``pipeline_bypass_order``
     - bypass when the bank has no macro entry
     - bank heads take two reads at one clk_q edge
   * - ``pipeline_head_order``
     - issue from the youngest head of a bank
     - read overtook an earlier read of its bank
   * - ``pipeline_second_straight``
     - a read goes straight to a head after a held read of its bank
     - bank heads take two reads at one clk_q edge
   * - ``pipeline_stage_to_macro``
     - staging FIFO sends its front to the tag macro whenever the bank queue
       has room
     - read not a candidate at the edge of its due time
   * - ``pipeline_place_early``
     - placement loop of the scheduler contract as written
     - lone read missed its due word-time
   * - ``pipeline_bank_queue_stall``
     - staging FIFO ignores a full bank queue
     - bank queue overflow
   * - ``pipeline_ring_reserved``
     - ring rule without reserved unsent groups
     - ring overwrites an unacknowledged group
   * - ``pipeline_rewind_same_edge``
     - rewind start ignores reservations of the same edge
     - a rewind drops a reserved line
   * - ``pipeline_rewind_from_nak``
     - rewind from the NAKed group
     - replay of an overwritten group
   * - ``pipeline_nak_stop``
     - res_stop only during the rewind itself
     - rewind starts more than two groups after the NAK

Testbench cases
---------------

Each counterexample becomes a case of the top-level testbench. Every case
checks that each tag returns exactly once, with the data of the latest
earlier write, and in frame order within its bank.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - ``read_bank_queue_full``
     - Acks held back until the ring holds 64 groups. Then reads to one bank
       at the rate the read credits allow, until more than 34 wait in that
       bank. Repeat with no ack hold-back, bank latency 255 and a read to
       one bank every clk_q cycle.
     - No read dropped and credit_error stays 0. The group's read credit
       count stops while the bank queue is full. After acks resume, every
       tag returns.
   * - ``read_bypass_behind_staging``
     - Zero-latency reads to one bank in four consecutive frames, the first
       released in a read-slot cycle. Repeat with the first in a write-slot
       cycle, and with a write to another bank of the group in each frame.
     - Tags return in frame order.
   * - ``lone_read_each_phase``
     - One zero-latency read with the block otherwise idle, released in a
       write-slot cycle, and again in a read-slot cycle.
     - The line is placed in word-time 2 * due both times, and the two
       latencies are equal.
   * - ``nak_before_boundary``
     - At least two groups unacknowledged, a read ready to issue, and a NAK
       of the oldest group decoded in the clk_fr cycle before a group
       boundary, so that the read issues at the boundary.
     - The read's line leaves in a new sequenced group before the rewind,
       and is replayed with it.
   * - ``nak_then_ack_ring_full``
     - Acks held back until the ring holds 64 groups, with a read ready to
       issue. A NAK of the oldest group, then the ack of that group in the
       next frame.
     - The rewind starts at the oldest group still unacknowledged, and
       every replayed group carries its stored sequence number, lines and
       tags.
   * - ``write_in_free_read_slot``
     - Reads and writes to one group in every frame, so that buffered
       writes take the read slots the group leaves free.
     - No read returns data from a later write, and reads keep issuing.
