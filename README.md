# egeria-cts

egeria-cts builds the top-level clock trunks of a partitioned ASAP7 chip
at the clock-tree step of the top-level flow. For every clock it balances
the top-level arrival at each partition clock pin plus that partition's
own insertion delay, at the slow and fast corners and in every mode, and
writes a replayable Tcl change list and a report. The specification is
doc/spec.rst, and the review findings with what covers them are in
doc/design_review.rst.

The repository also holds the test chip, a nine-partition memory
controller written as parameterized SystemVerilog (tests/cases/rtl), its
partition and top-level flows (flow/), and the judge (judge/) that
measures the bars on the routed chip.

## Status

Work in progress. See the known issues below.

## Known issues

- The tool, the flows and the judge are being built. No bar has been
  measured yet.
