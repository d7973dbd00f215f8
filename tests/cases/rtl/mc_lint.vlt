// ====================================================================
// mc_lint.vlt        Verilator lint waivers
// ====================================================================
`verilator_config

// Kit models are read as delivered, so their own warnings are not ours.
// Their specify blocks warn while parsing, before a file waiver applies,
// and this RTL has no specify blocks of its own.
lint_off -file "*/platforms/asap7/verilog/*"
lint_off -rule SPECIFYIGN

// Outputs that a use of a shared block does not need are left open.
lint_off -rule PINCONNECTEMPTY
