=================================
Mutant survivors and the tall run
=================================

The sign-off mutants check of run 6 (``runs/signoff_run6.rst``) caught 28
of 30 mutants and 19 of 20 control mutants. Its three survivors were
examined on 2026-12-22 with hand-made copies of the RTL of commit ``8ebe774``
in a scratch folder, each built with ``make bench-verilator`` or ``make
bench-tall`` at the testbench of this commit. Nothing of these copies is
kept in the repository.

* Survivor 104 (control), ``rtl/ovd_emit.sv:58``, bit 7 of ``row + 8'd1``
  stuck at 0. Copy: ``row <= (row + 8'd1) & 8'h7f``. ``test=tall`` fails at
  record 75,555 (row 0, expected row 128); the unchanged RTL passes it in
  4,528,898 cycles.
* Survivor 5, ``u_regs.weight_host_wdata[1]`` inverted. Copy:
  ``weight_host_wdata <= host_wdata ^ 32'h2``, so that every reader sees the
  stored bit inverted. All 11 runs fail: ``axi_regions`` at the read-back
  of a weight word (``0xec0`` reads ``2c282604``, expected ``2c282606``),
  the ten others at the first record of their frame. This copy is not the
  command's mutant (see below). Its edit is the mutant ``stored`` of
  ``scripts/mutant_rtl``.
* Survivor 7, bit 21 of ``u_mac_array.accumulators`` inverted.

1 What the flop survivors change
================================

The command's mutated design of run 7 (``mutants/mutated.v`` in the sign-off
output) holds every mutant behind a select bit that a plusarg sets. Its front
end turns a register with an enable into a plain flop whose D input comes
from a hold mux, and both flop survivors act on such a register:

* Mutant 5 inverts bit 1 at the flop's output for every reader, the hold mux
  included. The stored bit therefore toggles on every ``clk`` edge without a
  window request. The weight SRAM sees it inverted in the cycle after the
  load and true one cycle later.
* Mutant 7 inverts bit 21 of the hold mux output of channel 0
  (``accumulators[31:0]``, ``co`` = 0) ahead of the flop. The bit is stored
  inverted and then toggles on every edge until the next load.

Neither mutant inverts the store and the read together, as the record above
supposed. Each depends on the number of edges between the load and the one
cycle in which the value is used, and the design fixes that number at one:

* A 32-bit write to the weight window is a read-modify-write that starts
  only while the engine is idle (specification, section 4.4). The merged
  word is written two edges after ``weight_host_wdata`` is loaded, when the
  toggled bit is true again. In the cycle before, the SRAM reads and the
  inverted bit reaches ``wd_in`` with ``we_in`` low.
* Requantize takes channel 0 of ``accumulators`` in the cycle after
  ``accumulators_valid``, one edge after the load, and does not read
  channel 0 again before the next load, 54 cycles later.

``scripts/mutant_rtl`` writes the copies of both survivors from the frozen
RTL into the build folder, with the hold path written out so that the
mutation stands where the command put it. On each copy all 11 runs of the
bench pass in Verilator, as they do on the command's mutated design.

2 Proofs
========

``make mutant-proofs`` synthesizes each copy like the design and proves it
against the frozen RTL with the job of the CI equivalence proof, with a wall
budget of 600 s. Only exit code 0 passes. The run of 2026-12-22, in a build
folder of its own seeded from run 7, gave the results in the following
table. The checker's own lines are in ``tools/README.rst``, section 4.

==========================  =============================================  ==========
Mutant                      Outcome                                        Wall time
==========================  =============================================  ==========
5                           difference at ``u_weights.u_ram.wd_in[1]`` in  71 s
                            frame 39 (exit 1)
7                           no answer, the search used its share of the    508 s
                            budget at 500 s (exit 2)
``stored`` (hand-made)      difference at ``u_weights.u_ram.wd_in[129]``   88 s
                            in frame 49 (exit 1)
==========================  =============================================  ==========

Both survivors therefore fail the target, and ``stored`` shows that it fails
on a mutant that the bench kills. The difference of mutant 5 is not a
functional one: the checker compares the SRAM pins in every cycle, and in
the trace that it wrote with the reset named (below) the reference makes no
weight window request at all, so ``we_in`` stays low while ``wd_in``
differs. The SRAM keeps its word, so no port shows the difference and no
testbench run or assertion on the ports can be made from it. Mutant 7 left no
trace. Its proof needs a relation between the two designs that holds only in
the cycle in which requantize reads channel 0, and the checker relates
registers in every cycle.

Three further attempts were made by hand in the build folder and did not
decide either survivor:

* The same job with ``rst_n`` and ``s_axi_aresetn`` held low for 8 cycles
  at the start and a 900 s budget: mutant 5 differed at ``wd_in[225]`` in
  frame 36 with no weight request in the trace, and mutant 7 ended without
  an answer after 655 s.
* A miter of the frozen and the mutated RTL built with Yosys, in which the
  SRAMs are cut at write-masked ports (address, write data and write enable
  seen only when the macro is enabled and writing) and the registers on the
  divided and gated clocks are cut at their pins, proved by ABC from an
  all-zero start. ``bmc3`` found the ``stored`` copy's difference in frame
  6 in 0.4 s. For mutant 5, ``scorr`` left 2,659 of 9,982 latches and
  ``pdr`` stopped undecided at its 1,800 s limit, and ``dprove`` ended
  undecided after 1,154 s. For mutant 7, ``scorr`` left 9,894 latches,
  ``pdr`` stopped undecided at 1,800 s, and ``dprove`` ended undecided after
  1,173 s.
* A proof that each copy equals the command's mutated design with its
  select bits fixed ended without a verdict. The equivalence checker gave no
  answer after 331 s (mutant 5) and 288 s (mutant 7) and found no partner
  for most registers of that design, whose registers carry no names, and an
  ABC miter of the two was stopped after 23 minutes,
  with ``scorr`` having merged 88 of 17,233 latches for mutant 7.

3 Result
========

Both flop survivors stay survivors. The reasoning of section 1 says that
they are equivalent from reset, and no bench run kills them, but no proof
holds, so neither is counted as an equivalent mutant and no test was added.
The run ``test=tall`` (130 rows) catches the row-counter mutant. It takes
about 4.5 million cycles, so it stands outside the sign-off bench, whose
runs are repeated on both netlists and for every mutant; CI runs it with
``make bench-tall``, and the command's own count still lists the mutant.
