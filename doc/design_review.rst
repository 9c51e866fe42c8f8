Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each finding below was worked through as a concrete case, and the plan now carries the
fix. A second review of the plan added cases SR-1 to SR-5, a review of the port timing change
added PT-1 to PT-3, a review of the upstream fault injection of release 1.1 (interface
specification, section Upstream fault injection, reviewed with only that section's requirement
and the changed specification) added FI-1 to FI-7, a review of the power and area recovery of
release 1.2 (plan, section Power and area recovery, reviewed with only that section, its
requirement and the specification's sections on clocks, modes and timing) added PR-1 to PR-10,
and later changes to the architecture are listed as AC-1 onwards with the same treatment. Times are in ns, with clk_q
rising at 0, 4 and 8. A finding stays open until the test or run in the last column passes.

The bench runs named below passed in the top sign-off of the layout of commit f6d9ec4, on the
RTL and in gate-level simulation of the synthesized and routed netlists, and with both seeds
where sign-off runs two. Sign-off checks are those of the same run. The protocol and pipeline
models passed with no error (protocol and pipeline models, section Results). The runs named in rows FI-1 to
FI-7 are those of release 1.1, on the copy of the sources that the ECO patches make, and pass
in its sign-off (run record ECO: upstream fault injection). Rows PR-1 to PR-10 name runs of
release 1.2 (run records Power and area recovery and Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Frame n reads line X with zero bank latency and frame n+1 writes X. The write takes the
       write slot at 4, the read issues at 8 and reads at 10, so it returns the new data.
     - serious
     - A buffered write waits until every earlier read of its bank has issued.
     - bench run ``ordering`` (read then write in consecutive frames), pipeline model
   * - DR-2
     - The latest lane's entry completes at 5 or at 6 depending on the clk_ln phase of arrival.
       Both reads leave the east pins at the same time, so the latencies differ by 1000 ps.
     - serious
     - The transmit pad is the complement of the receive pad, so every read passes exactly one
       pad word.
     - bench run ``latency`` and ``make netlist-latency`` on the routed netlists of commit
       f6d9ec4, spread 0 ps on both
   * - DR-3
     - With all resets released on one edge, the divider was held and neither divided domain
       saw an edge in reset. A 2 ns pulse on ``rst_q_n`` was missed.
     - serious
     - ``rst_ln_n`` clears the divider only in its first cycle. Each domain reset is held two
       cycles of its own clock after release.
     - ``make reset-x`` (the ``rst_q_n`` pulse counted), bench run ``resets``
   * - DR-4
     - A NAK decoded at T still lets reads issued at T-4, T and T+4 arrive with no word-time and
       no ring write, since the ring's one port is reading. A full ring dropped reserved lines
       the same way.
     - serious
     - A NAK stops reservations at once. The rewind starts at the first group boundary after
       the last reserved word-time. A new group is reserved only while unacknowledged and
       reserved groups number fewer than 64.
     - bench run ``replay`` (NAKs at every clk_fr phase, ring filled by withheld acks),
       message model
   * - DR-5
     - Read B to the bank of read A, released 2 ns after A's head write, went through the tag
       macro and issued 4 ns later than A with no contention.
     - serious
     - The first read of a bank that arrives for a clk_q edge goes straight into a free head
       register when its bank has no entry in the macro or the staging FIFO and no refill
       landing. A second one waits in the staging FIFO and is taken from there at the edge
       at which its bank would otherwise be left without a head.
     - bench run ``latency`` (back-to-back reads at 4, 6 and 8 ns)
   * - DR-6
     - About 5,120 signals crossed the spine boundary over the replay macros against about
       5,070 tracks on M4 and M6.
     - serious
     - Line placement, the upstream multiplexer and replay control sit in the middle channel,
       and group and ring data run north and south over the macros on M5 and M7.
     - sign-off ``routing`` (0 violations, 0 opens in 90,196 nets) after a global route
       with no overflow
   * - DR-7
     - The receive ports met the lane pins at the die edge with no buffer of the top.
     - minor
     - A 3 um port strip west of the lane column holds the top's port buffers.
     - sign-off ``electrical``, item ``port_buffers`` (no port meets logic without a buffer)
   * - DR-8
     - The latency table counted the better clk_q phase of release.
     - minor
     - The select row is 8 ns, which covers the slower phase.
     - bench run ``latency``, 35,000 ps at most against 46,000 ps
   * - DR-9
     - A bank-latency write decoded at 2 reached the issue register at 4.
     - minor
     - Superseded by AC-1, which removes that path.
     - closed with AC-1, bench run ``config``
   * - DR-10
     - One write per frame to group 2 filled both slots and reads always yielded.
     - minor
     - A read yields its slot at most once in a row. Excess writes wait under the host's write
       credits.
     - bench runs ``ordering`` (a write stream to group 2 must not stop its reads) and
       ``yield`` (no group gives up its read in two consecutive windows)
   * - DR-11
     - In shift mode scan_clk skipped the divider on the clk_fr and clk_q paths but not on
       clk_ln, 100 to 150 ps apart at SS.
     - minor
     - A delay matched to the divider sits on the scan_clk inputs of the clk_fr and clk_q
       multiplexers.
     - sign-off ``slack``, shift-mode hold +41.1 ps at SS and +7.2 ps at FF, and
       ``make flat-timing``, shift-mode hold +4 ps at FF
   * - DR-12
     - The ring stored control words with their acks, so a replay re-sent a NAK that had since
       been resolved.
     - minor
     - The upstream multiplexer writes the current acks and credits into every outgoing control
       word.
     - bench run ``replay`` (a downstream NAK, then an upstream NAK of the group that
       carried it)
   * - SR-1
     - 128 reads to the four banks of one group arrive in about 37 clk_q cycles. The tag macro
       takes one write a cycle and the heads take 8, so about 83 tags had nowhere to go.
     - serious
     - A 16-entry staging FIFO per group ahead of the tag macro, bounded by per-group read
       credits that return as the front of the FIFO passes entries. A read passes waiting reads
       of other banks only when its own bank would otherwise be left without a head, and never
       passes a read of its own bank.
     - bench run ``ordering`` (128 reads to one group)
   * - SR-2
     - In a refresh stall, R0, W1 to W4 and R5 arrive for one bank. R5 yields once, then reads
       at 10 before W4 is written at 12, and returns the old line.
     - serious
     - A read issues only when every earlier write to its bank has reached the SRAM. The
       yield limit applies only to writes that the read does not depend on.
     - bench run ``ordering`` (refresh stalls hold reads while writes go on), pipeline
       model
   * - SR-3
     - Upstream group g and the downstream frame carrying NAK g are both corrupted. Each side
       discards the other's out-of-sequence traffic and neither rewinds.
     - serious
     - Both ends act on the ack fields of every message with a good CRC, in or out of sequence.
       The host repeats a NAK until the missing group arrives, and unsequenced groups carry
       acks while new groups are held.
     - bench run ``errors`` (a NAK in out-of-sequence frames is acted on), message model
   * - SR-4
     - With 63 unacknowledged groups, a reservation two groups ahead passed the limit of 64
       while the group in between, with no lines, was still sent and stored.
     - serious
     - A group with no line is sent unsequenced and never stored, so only groups holding
       lines count towards the ring.
     - bench run ``replay``, message model
   * - SR-5
     - The transmit ports have 450 ps of output delay. With 600 ps of clk_ln insertion the
       retiming register launches after the data are due at the pin.
     - serious
     - The SerDes takes each lane's words on forwarded copies of clk_ln (rx_clk_k, tx_clk_k),
       and the port delays count from those pins. The earlier reading, against the clk_ln
       pin, is missed by at least 82 ps even by a trunk to the retiming registers alone
       (implementation plan, Forwarded clocks).
     - sign-off's port timing on ``rx_data_*`` and ``tx_data_*`` at SS and FF; floor run
       ``make link_bank-transmit-floor``
   * - PT-1
     - One transmit clock for 280 um of pins leaves the SerDes without hold: its capture flops
       for the outer lanes see the edge about 40 ps later at FF than the pin.
     - serious
     - One forwarded clock per lane and direction, in the middle of that lane's pins. The
       interface specification states the SerDes's launch window, hold and transfer to its
       PLL clock, and the SDC gives its 30 ps hold as a -30 ps minimum output delay.
     - sign-off's port timing at SS and FF on the transmit and receive words
   * - PT-2
     - An input delay against rx_clk gets no common-path credit, so the 5% derates act on the
       whole insertion and receive hold fails on every input.
     - serious
     - Each rx_clk_k leaves lane k's clock pin through delay cells until the hold bound with
       the derates is cleared by 20 ps at SS and FF; tx_clk_k is placed in its window the same
       way (implementation plan, Forwarded clocks).
     - sign-off's hold at SS and FF on ``rx_data_*`` and ``tx_data_*``
   * - PT-3
     - The forwarded clock ports toggle unconstrained in shift mode.
     - serious
     - scan_mode holds every forwarded clock low through the enable of its clock buffer
       wrapper.
     - sign-off's constrained check in shift mode; every bench run checks the ports low
       while scan_mode is 1, and the two listed faults of the enable fail the bench
   * - FI-1
     - Group 10 is NAKed and its replay ends at 1015. Group 12, the first new group, is
       armed and spoiled. Its NAK arrives before 1109, inside the hold-off of rewind 10. The
       case table said the NAK was ignored, while the rewind rules ignore only NAKs of group
       10 in the hold-off.
     - serious
     - The table follows the rewind rules. A NAK during the hold-off of another group starts
       a rewind. A NAK while a rewind is pending or running is ignored, and that replay
       delivers the spoiled group intact.
     - bench run ``replay`` (injection while a rewind runs)
   * - FI-2
     - Group 10 has its judging point at 82 ns, and a packet arming 10 is released at 82. The
       text disarmed the register in an unnamed clk_fr cycle, so one reader spoiled a second
       group 256 numbers later and another lost a packet released at 84.
     - serious
     - Each group has a judging edge J (t0 + 8n + 2). It is judged against the last packet
       released at or before J, a spoil disarms at J, and a packet released after J stands.
     - bench run ``replay`` (packets at J and J + 2 ns)
   * - FI-3
     - A read of another bank in the frame that carries the NAK of a spoiled group waits for
       the whole replay, so its latency is not that of release 1.0, as the text claimed for
       every read outside the spoiled group.
     - minor
     - The register changes no read's issue or placement at the pins. Reads that a replay or
       rewind delays follow the rewind rules, and the latency target applies to the others.
     - bench runs ``workload`` and ``latency`` with the register never written
   * - FI-4
     - A rewind of 8 is pending and group 12, armed, is spoiled before the replay. The host
       discards it with 9 to 11, and the replay delivers 12 intact, so no NAK of 12 ever
       follows. A host that watches for that NAK waits forever.
     - minor
     - The host NAKs the spoiled group only when it expects it. The injection shows as a
       received number equal to the armed number XOR 8'h80, which no intact group can carry.
     - bench run ``replay`` (injection with a rewind pending)
   * - FI-5
     - The host's last reads before a pause are in a spoiled group. The rules let it keep
       acking group 9 without a NAK, so group 10 is never replayed.
     - serious
     - The host rules say that a sequenced group discarded for its number, with good CRC and
       sync, starts the NAK of the expected group in the next frame.
     - every bench run, whose host follows the rule
   * - FI-6
     - The stored fields were said to repeat unchanged on replay, but the spoiled first copy
       carries the number XOR 8'h80 and the replay the stored number.
     - minor
     - The sentence on stored fields names the spoiled group's number as the exception.
     - none (wording)
   * - FI-7
     - Two table rows said a packet "arrives", while arrival edge is a defined term 12 to 13 ns
       ahead of the release edge that the rule uses.
     - minor
     - The rows speak of the release edge.
     - none (wording)
   * - AC-1
     - The plan kept clk_q copies of the bank latency, loaded at the first clk_q edge after
       decode. A configuration packet in frame n and reads of frame n+1, released 2 ns later,
       reach the same clk_q edge, so frame n+1 still uses the old latency.
     - serious
     - The decoder computes each read's due time from its own latency register, so a packet
       applies exactly from the next frame. The scheduler keeps clk_q copies of the refresh
       settings only.
     - bench run ``config`` (a configuration packet applies to later frames only)
   * - PR-1
     - On the plan's own expected counts the top keeps some 71,500 placed cells against the
       goal of 64,000, and no figure was given for area or power.
     - serious
     - The plan gives expected totals against each goal. The cell and area goals stay on the
       pending list after the attempts listed in the plan; the memories' clock gates carry the
       power goal.
     - release sign-off, goals (placed cells, cell area and power)
   * - PR-2
     - The electrical repair was put down to wire length alone, while the decoder's write data
       take 8 or 9 buffers a bit on 150 to 350 um, where length needs 2 to 4, and the replay
       ring's 3,269 cells were not traced.
     - serious
     - The plan traces the placement repair by driver and names fanout and load where they
       count. Two placement attempts that change only the placer's repair are recorded; a
       fix in the floorplan or the RTL is left open.
     - plan, section Power and area recovery; pending goals
   * - PR-3
     - A 40 ps lead at SS is some 25 ps at FF, the common clock path of a write falls from
       245 to 157 ps, and the worst write data path should then miss by about 3 ps, not the
       29 ps that the plan gave.
     - serious
     - The lead is checked at FF on the routed layout with the write paths' clock arrivals,
       and the remaining write data hold is counted after repair.
     - own clock figures (memories against the top's registers at FF); added-cell report
   * - PR-4
     - The memories' lateness was given as 6 to 12 ps by one report and 29 ps on the worst path,
       with ranges that do not contain the derate-free arrivals of that path.
     - minor
     - The plan states which layout and which arrivals (nominal or derated) each figure is.
     - plan, section Power and area recovery
   * - PR-5
     - Skew within clk_fr counts the memories' clock pins. With the memories 40 ps ahead of
       writers that are already early, the estimate at the clock step was 88 ps at SS, 2 ps
       under the target, and no FF figure was given.
     - serious
     - The routed skew within clk_fr is reported at SS and FF with the memories counted, and
       the lead is held where it fits the 90 ps target.
     - own clock figures of the release run
   * - PR-6
     - Address and enable paths from clk_q registers into the memories are crossing pairs too;
       with the memory 40 ps early and late clk_q registers the skew could reach 75 to 85 ps.
     - moderate
     - Crossings from and to the memories are counted with every register pair between the
       clocks and reported at SS and FF.
     - own clock figures (crossings clk_q to clk_fr and clk_fr to clk_q)
   * - PR-7
     - The earlier memory clock costs hold on the read data into the capture registers, and
       shift mode times those paths too; no figure or count was given.
     - moderate
     - Hold is signed off in both modes at SS, TT and FF, and the shift-mode hold cells are
       counted apart.
     - sign-off slack (functional and shift); added-cell report, hold in shift mode
   * - PR-8
     - Some 9,000 fewer cells raise every share, so an SLVT share near 26% could break the 32%
       limit.
     - moderate
     - The SLVT share is checked on the routed netlist. The delay cells are RVT and LVT; the
       memories' gates and tree are SLVT, some 60 cells.
     - own check of the SLVT share
   * - PR-9
     - The order of the clock gates in a chain was not given, a hop between gate areas can
       need slew repair, and the chains that the scan check uses change.
     - moderate
     - Gate groups run north to south by their middle. The scan check flushes the chains of
       the routed netlist, and the added-cell report counts the hold cells at the hops.
     - own scan shift check; added-cell report
   * - PR-10
     - The delay cells were freed with no reason quoted for the rule that kept them out and no
       delay that shows one cell covers a hold miss.
     - minor
     - The plan quotes the reason (fractional-drive cells crowd the pins) and the cells used.
     - plan, section Power and area recovery
