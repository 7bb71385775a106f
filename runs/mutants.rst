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
  the ten others at the first record of their frame.
* Survivor 7, bit 21 of ``u_mac_array.accumulators`` inverted. No copy was
  made.

The run ``test=tall`` (130 rows) catches the row-counter mutant. It takes
about 4.5 million cycles, so it stands outside the sign-off bench, whose
runs are repeated on both netlists and for every mutant; CI runs it with
``make bench-tall``, and the command's own count still lists the mutant.

An inversion of ``u_regs.weight_host_wdata[1]`` as its readers see it fails
every run, so the sign-off mutant, which survives, does not act that way. Both
flop survivors are registers without reset that are read only after they are
loaded, which fits a mutant that inverts the store and the read together and
so cancels; the command proved neither equivalent, and no run was found that
tells them from the design.
