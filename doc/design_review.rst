Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each finding below was worked through as a concrete case, and the plan now carries the
fix. A second review of the plan added cases SR-1 to SR-5, and later changes to the
architecture are listed as AC-1 onwards with the same treatment. Times are in ns, with clk_q
rising at 0, 4 and 8. A finding stays open until the test or run in the last column passes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frame n reads line X with zero bank latency and frame n+1 writes X. The write takes the
       write slot at 4, the read issues at 8 and reads at 10, so it returns the new data.
     - serious
     - A buffered write waits until every earlier read of its bank has issued.
     - bench run ``ordering``, pipeline model
   * - DR-2
     - The latest lane's entry completes at 5 or at 6 depending on the clk_ln phase of arrival.
       Both reads leave the east pins at the same time, so the latencies differ by 1000 ps.
     - serious
     - The transmit pad is the complement of the receive pad, so every read passes exactly one
       pad word.
     - bench run ``latency`` on RTL and the routed netlist (spread 0 ps)
   * - DR-3
     - With all resets released on one edge, the divider was held and neither divided domain
       saw an edge in reset. A 2 ns pulse on ``rst_q_n`` was missed.
     - serious
     - ``rst_ln_n`` clears the divider only in its first cycle. Each domain reset is held two
       cycles of its own clock after release.
     - four-state reset simulation, bench run ``resets``
   * - DR-4
     - A NAK decoded at T still lets reads issued at T-4, T and T+4 arrive with no word-time and
       no ring write, since the ring's one port is reading. A full ring dropped reserved lines
       the same way.
     - serious
     - A NAK stops reservations at once. The rewind starts at the first group boundary after
       the last reserved word-time. A new group is reserved only while unacknowledged and
       reserved groups number fewer than 64.
     - bench run ``replay``, protocol model
   * - DR-5
     - Read B to the bank of read A, released 2 ns after A's head write, went through the tag
       macro and issued 4 ns later than A with no contention.
     - serious
     - An arriving read goes straight into a free head register whenever its bank has no
       entry in the macro or the staging FIFO.
     - bench run ``latency`` (back-to-back reads at 4, 6 and 8 ns)
   * - DR-6
     - About 5,120 signals crossed the spine boundary over the replay macros against about
       5,070 tracks on M4 and M6.
     - serious
     - Line placement, the upstream multiplexer and replay control sit in the middle channel,
       and group and ring data run north and south over the macros on M5 and M7.
     - top global route with no overflow and its congestion map
   * - DR-7
     - The receive ports met the lane pins at the die edge with no buffer of the top.
     - minor
     - A 3 um port strip west of the lane column holds the top's port buffers.
     - top electrical check
   * - DR-8
     - The latency table counted the better clk_q phase of release.
     - minor
     - The select row is 8 ns. The total is 36 ns with a 10 ns reserve.
     - bench run ``latency``
   * - DR-9
     - A bank-latency write decoded at 2 reached the issue register at 4.
     - minor
     - Superseded by AC-1, which removes that path.
     - placed timing at SS
   * - DR-10
     - One write per frame to group 2 filled both slots and reads always yielded.
     - minor
     - A read yields its slot at most once in a row. Excess writes wait under the host's write
       credits.
     - bench run ``ordering``
   * - DR-11
     - In shift mode scan_clk skipped the divider on the clk_fr and clk_q paths but not on
       clk_ln, 100 to 150 ps apart at SS.
     - minor
     - A delay matched to the divider sits on the scan_clk inputs of the clk_fr and clk_q
       multiplexers.
     - shift-mode hold at SS and FF in sign-off
   * - DR-12
     - The ring stored control words with their acks, so a replay re-sent a NAK that had since
       been resolved.
     - minor
     - The upstream multiplexer writes the current acks and credits into every outgoing control
       word.
     - bench run ``replay``
   * - SR-1
     - 128 reads to the four banks of one group arrive in about 37 clk_q cycles. The tag macro
       takes one write a cycle and the heads take 8, so about 83 tags had nowhere to go.
     - serious
     - A 16-entry staging FIFO per group ahead of the tag macro, bounded by per-group read
       credits that return as entries leave it. Later reads never pass entries waiting there.
     - bench run ``ordering``, scheduler unit bench
   * - SR-2
     - In a refresh stall, R0, W1 to W4 and R5 arrive for one bank. R5 yields once, then reads
       at 10 before W4 is written at 12, and returns the old line.
     - serious
     - A read issues only when every earlier write to its bank has reached the SRAM. The
       yield limit applies only to writes that the read does not depend on.
     - bench run ``ordering``, pipeline model
   * - SR-3
     - Upstream group g and the downstream frame carrying NAK g are both corrupted. Each side
       discards the other's out-of-sequence traffic and neither rewinds.
     - serious
     - Both ends act on the ack fields of every message with a good CRC, in or out of sequence.
       The host repeats a NAK until the missing group arrives, and unsequenced groups carry
       acks while new groups are held.
     - bench run ``errors``, protocol model
   * - SR-4
     - With 63 unacknowledged groups, a reservation two groups ahead passed the limit of 64
       while the group in between, with no lines, was still sent and stored.
     - serious
     - A group with no line is sent unsequenced and never stored, so only groups holding
       lines count towards the ring.
     - bench run ``replay``, protocol model
   * - SR-5
     - The transmit ports have 450 ps of output delay. With 600 ps of clk_ln insertion the
       retiming register launches after the data are due at the pin.
     - serious
     - Open. The plan derives the budget: the retiming register must be clocked within about
       230 ps of the edge at the clk_ln pin, which no tree after the divider gives at this
       die size. Sign-off counts port budgets from the mean arrival at the registers and
       passes. Closing it needs the output delay stated against the block's clock, or a clock
       branch for the retiming registers exempt from the skew limit.
     - ``transmit-budget`` check, which fails on the routed top
   * - AC-1
     - The plan kept clk_q copies of the bank latency, loaded at the first clk_q edge after
       decode. A configuration packet in frame n and reads of frame n+1, released 2 ns later,
       reach the same clk_q edge, so frame n+1 still uses the old latency.
     - serious
     - The decoder computes each read's due time from its own latency register, so a packet
       applies exactly from the next frame. The scheduler keeps clk_q copies of the refresh
       settings only.
     - bench run ``config``
