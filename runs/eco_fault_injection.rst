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
as well and stay listed here without a better test.

Not checked: no test patterns or fault coverage exist for the new registers beyond the scan
shift, which passes through the longer chain 2 (5,657 flops, inverted output). The bench
cannot see that bits [7:0] keep their value on disarm, and it requires only that a group
NAKed during another rewind's hold-off is replayed, not when.
