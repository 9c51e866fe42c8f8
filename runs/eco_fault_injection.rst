ECO: upstream fault injection
=============================

Release 1.1 adds register 8'h12, which spoils one chosen upstream group on its first
transmission (interface specification, section Upstream fault injection). It is made as a
functional ECO on release 1.0. The RTL and test changes are the patches in ``eco/``, which
``make eco-sources`` applies to a copy of ``rtl/``, ``tb/`` and ``model/``. ``make eco-synth``
synthesizes the patched top with the release 1.0 synthesis script and settings, and
``make eco-final`` runs ``eco/fault_injection.tcl`` on the routed top of release 1.0
(``build/link_bank/final.odb``, which ``make`` builds from the frozen sources and which is
byte for byte that of the release 1.0 clean-checkout build). The lane and its views are those
of release 1.0.

What the ECO changed
--------------------

The script builds only the difference, by plain layout commands that find the release's
registers by name: the nine registers ``u_decoder.cfg_fault_inject[0..8]`` under the names
that synthesis of the patched RTL gives them, their address decode and next-state gates, the
compare of the register with the sequence number of the group whose control word-time is
placed, and an XOR on the D input of ``u_response.place_frame[88]``, bit 24 of lane 0's
control word. The registers are SDFHx1 scan flops on the clock net and scan enable of their
neighbours, and join scan chain 2 between two configuration registers of the decoder on the
same clock net, so no lockup latch is needed. Each new cell starts at the centre of the cells
that it connects to, and the detailed placer moves it to the nearest free sites with every
start cell locked. The fillers come out for the placement and go back under their own names,
except the 295 on whose sites a new cell stands; 37 new fillers close the gaps beside the new
cells. The nets whose pins changed lose their wires and are routed again incrementally.

The frozen check of sign-off compares the layout with release 1.0's routed top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 46 (9 SDFHx1, 8 XNOR2, 9 AO22, 9 NOR2, 2 AND4, 2 NAND3, 2 NOR3, AND3, OR4, OR2, INV, XOR2)
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets rerouted
     - 114 (the ECO's own report counts 80 whose pins changed)
   * - ports, pins, pin order, outline, placement, clock tree, M8 and M9
     - unchanged; the clock tree's only change is its nine new sinks, listed under except

The goal of at most 46 added cells comes from synthesis of the patched RTL. It gives the
function 40 cells of its own (9 registers and 31 gates) and shares the address and data decode
of registers 8'h10 and 8'h11 with it. The ECO builds its own decode and data gating instead of
rewiring release cells, which takes 6 gates more. No repair was needed: every new end met
its margins on the first route (hold 58.8 ps at worst on the new registers, 115.4 ps on
``place_frame[88]``, setup above 948 ps).

Timing before and after
-----------------------

Sign-off slack in ps, release 1.0 (clean-checkout run of commit af521f1) against the ECO
(sign-off of signoff/link_bank_eco.toml recorded at commit d3a6c04):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, SS
     - 96.6
     - 96.6
     - 42.8
     - 42.8
   * - func, FF
     - 246.6
     - 246.6
     - 13.9
     - 13.8
   * - shift, SS
     - 2,544.3
     - 2,543.5
     - 42.8
     - 42.8
   * - shift, FF
     - 3,749.3
     - 3,750.7
     - 10.2
     - 11.3

On the flow's own extraction the worst setup stayed at 99.8 ps and the worst hold went from
15.1 to 13.9 ps, both at paths of release 1.0 whose nets gained a load or were rerouted. The
flat timing with the lanes' netlists gives setup +71 ps and hold +14 ps (functional, FF) and
+11 ps (shift, FF), against +15 ps in both modes on release 1.0. The flat clock figures are
within 0.2 ps of release 1.0 (clk_ln 519.2 ps, clk_fr 519.9 ps, clk_q 537.2 ps at SS, skew 54.3 ps within a clock).

Sign-off of the ECO's configuration gave SIGNOFF PASS with 31 checks; equivalence of the
final netlist with the patched synthesis and with the patched RTL, and the frozen check, pass.
Excerpt: ``excerpts/eco_record_link_bank_eco.txt``.

What failed on the way
----------------------

- The first run of the script stopped on a Tcl error: a list of instance handles was built
  with a body that called each handle as a command. Fixed in the script.
- The frozen check could not read the ECO's netlist: a new cell and a new net had the same
  name (``eco_fault_armed_placed``), which a Verilog reader refuses. The new nets are now
  named ``net_fault_*``.
- The frozen check then failed on M7, where four rerouted nets gained or lost a VIA67, and on
  an except pattern for fillers that matched nothing, since its placement item does not count
  fillers. The table now keeps M8 and M9, which carry only the supply mesh, and excepts only
  the nine new registers.
- A hand-off run with ``THREADS=4`` rebuilt release 1.0 at that thread count, since the
  stamps record it, and gave a different layout under the ECO. The build was remade at 8
  threads and checked byte for byte against the release 1.0 clean-checkout build before the
  sign-off above.

No mutant of the sign-off's draw falls in the new lines, with the default seed or with seeds
2 and 3 on the patched copy, so four faults planted in the new logic stand for them as
``[[fault]]`` entries (never spoiled, no disarm, kept through the clk_fr domain reset,
unsequenced groups compared); all four fail the bench (``signoff run --only faults``, commit
2c52d63). Ten more faults of the new logic were caught in scratch runs while the tests were
written; two (the register written by any address, or by address bits [6:0] alone) survived
at first and are now caught by packets to the neighbouring addresses. The draws of seeds 2
and 3 leave four survivors each in release 1.0's logic (scheduler issue and staging, the lane's
deskew and aligner, a clock gate and the clk_fr multiplexer); they survive release 1.0's bench
as well. Section Surviving mutants of seeds 2 and 3 below gives each one's outcome.

Not checked: no test patterns or fault coverage exist for the new registers beyond the scan
shift, which passes through the longer chain 2 (5,657 flops, inverted output). The bench
cannot see that bits [7:0] keep their value on disarm. It required only that a group NAKed
during another rewind's hold-off is replayed, not when; the tests of ``eco/04`` now time every
replay (below).

Surviving mutants of seeds 2 and 3
----------------------------------

The tests of ``eco/04_rewind_and_corner_tests.patch`` fold into the existing runs (the run list
and its 40 s limit are unchanged; the twelve runs take 7.3 s of simulation). They catch four of
the eight survivors, and the other four change no output. Sign-off's mutant runs on the
patched copy, before and after the patch (all mutants, then those in control logic):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - seed 2
     - 29 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - seed 3
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - default
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Each kill was shown first on a copy of the sources edited by hand to the mutant, and then by
sign-off's own runs (seed 2 numbers 4 and 97 by ``ordering`` and ``errors`` with seed 2, seed 3
numbers 3 and 25 by ``ordering`` with seed 2 and by ``workload``). The arguments for the four
that change no output were worked through the RTL; no equivalence proof was run for them.

Four survivors of the draws with seeds 2 and 3 change no output of the block under any input,
so no test can catch them. Each argument below follows the RTL of the patched sources.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Seed, number
     - Mutant
     - Why no output changes
   * - 2, 98
     - ``scheduler_staging.sv:120``, ``run`` stuck at 1 in the load enables of the staging FIFO
       of group 1
     - Reads released while the clk_q domain reset holds the scheduler (``run`` low) are
       written into staging entries. The reset holds the write pointer, read pointer and
       occupancy at 0, and after its release an entry is read only while it lies between the
       read and write pointers, which it reaches only by a load after the release. An entry
       written during the reset is therefore loaded again before it is read. Its stale word
       reaches only the write data of the tag memory, which is written only when a read drains.
   * - 2, 105
     - ``scheduler_staging.sv:89``, ``run && write_slot_next`` stuck at 1 in the bypass valid
       that the scheduler group 2 takes
     - The bypass valid is read only by the clk_q registers of the group, which sample it at
       the end of the clk_fr cycle in which write_slot_next is 1, so that term changes nothing.
       ``run`` is low in such a cycle while the clk_q domain reset is not yet asserted only
       once per reset, when its clk_fr copy asserts one cycle early. The bypassed read then
       becomes a valid head at that clk_q edge, but the clk_q domain reset is asserted from the
       same edge. The issue, reservation and refill valids and the issue counts are reset at
       the next edge, before anything is registered from the head, and the head valid is
       cleared there. The head data registers take the same entry in both designs, so only
       the idle address of the tag memory and registers qualified by those valids can differ.
   * - 3, 22
     - ``clock_gate.sv:8``, clk_fr inverted at the clock pin of the slot 0 clock gate of bank
       store group 0
     - The slot 0 registers (address, read stamp, data) take the load data at the falling
       edge in the middle of the load cycle instead of the rising edge at its end. Their
       inputs are clk_fr registers of the decoder and hold through the whole cycle, so the
       same value is stored. In the second half of the load cycle slot 0 is not valid, since a
       write loads slot 0 only when it is empty, so the write port does not select it. Only
       the address and write data of the group's SRAM pair while it is idle can differ.
   * - 3, 95
     - ``lane_aligner.sv:42``, bit 3 of the word count of lane 1 inverted in the cycle in which
       lock is set
     - The word count is read only while lock is 0. Lock is cleared only by the block reset,
       which also clears the word count, so the changed count is never read.

The other four survivors were caught by tests added to the bench (``eco/04``), each shown
failing first on a copy of the sources edited by hand to the mutant.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Seed, number
     - Mutant
     - Test
     - Failure on the hand-edited copy
   * - 2, 4
     - ``scheduler.sv:464``, ``iss_valid[2]`` stuck at 1, so group 2 reads its SRAM pair in
       every read slot and buffered writes lose the free read slot
     - ordering: lone reads free of contention beside two writes to another bank of their
       group, 9 frame distances, both clk_fr phases, all four groups
     - ``tag 39 of bank 2 free of contention left 37 cycles after its frame arrived, due
       after 35``
   * - 2, 97
     - ``lane_deskew.sv:74``, ``reading`` stuck at 0 in lane 0, so a MARKER word restarts the
       entry pairing while the lane reads
     - errors: eight frames with MARKER as word1 of lanes 0 to 6
     - ``ds_nak set at ds_expected 194 with no frame discarded``
   * - 3, 3
     - ``scheduler_staging.sv:119``, bit 2 of the entry offset stuck at 0 for entry 15 of the
       staging FIFO of group 1, which overwrites an occupied entry when the FIFO is nearly full
     - ordering: 96 reads to bank 1 behind refresh stalls of 14 in every 16 clk_q cycles,
       which fill its bank queue and the staging FIFO
     - ``tag 246 of bank 1 returned before earlier tag 129 of the same bank``
   * - 3, 25
     - ``clock_mux.sv:16``, select of the clk_fr multiplexer stuck at 1 at its scan_clk input,
       so scan_clk reaches clk_fr in functional operation
     - workload: scan_clk running at 100 MHz with scan_mode at 0 during the measurement
     - ``upstream group ending in cycle 5375 has a wrong sync (crc failing on lanes
       11111111)``

The new check of replay time fails on a copy whose replay ring skips its first eligible group
boundary (8 ns late): both replay runs then report a replay 39 ns after its NAK, against the
25 to 35 ns that the specification (section Upstream groups and rewind) now states. The
hold-off case of the fault-injection tests did not exercise a NAK inside the hold-off, since
the spoiled group rode in an earlier replay; ``eco/04`` replaces it with a lone NAKed group
whose first new successor is spoiled, so that the second NAK arrives 29 ns into the hold-off
and starts a rewind of its own, replayed 27 ns later. Left open: the specification does not
say exactly when a rewind stops being in progress, so the bench takes the safe cut-off (the
last replayed word has left the pins) and leaves the lower bound unchecked in a few rewinds.
The workload run now drives scan_clk at 100 MHz with scan_mode at 0 for 4 us of its
measurement, which adds the scan_clk trunk's switching to the workload's power.
