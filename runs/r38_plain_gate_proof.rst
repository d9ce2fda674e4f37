r38: proof of the PLAIN register's surviving mutant
===================================================

In the bench runs of the release 2.2 patch (r35), every hand-made mutant of
the new RTL lines was killed but one: span_plain_q loaded on span_data_clk,
behind the span_ready clock gate as span_data_q is, in place of every
core_clk edge. The record argued that no input can tell the two apart,
because an entry reads the register only at the edge after a span is taken
and the gate was open at the edge that took it, and said that no proof
stood behind the argument. This run adds the proof.

The mutant is kept as eco/plain_gated_mutant.patch and applied to a copy of
the patched span sequencer. ``make plain-gate-proof`` synthesizes that copy
and proves its netlist equal to the patched RTL of edi_span_seq with its
clock gate wrapper, from a core reset held for four clocks, with scan_en
held low and the registers compared free, since the two forms clock
span_plain_q differently. The proof is one way: every start of the mutant
behaves as some start of the patched RTL. The checker found the two
equivalent, with its certificate accepted, in 31 s at 4 threads (the
verdict line is in tools/README.rst).

tools/README.rst lists the checker settings that were tried. Those that
start both designs from the reset alone failed on the patched RTL against
its own netlist as well, and were not used. A run without the reset ended
with no answer on the mutant, which the target would count as a failure.

The check fails on bad inputs:

- A mutant that delays PLAIN by one more register
  (``PLAIN_MUTANT_PATCH=`` a patch of that form): not equivalent, and the
  target fails.
- A patch that does not apply to the copy stops the target before
  synthesis.

The proof closes the open item of r35 for functional mode. In scan mode
the two forms differ after a shift, and no ATPG pattern covers the
register. The target runs in ``make ci`` and in ``make signoff`` after the
ECO top's sign-off. No layout, view or sign-off figure changed.
