[tasks]
stage1
curve
linear

[options]
mode prove
# The base case reaches the first output (cycle 3), so that a wrong product
# ends in a counterexample and not in a failed induction step.
depth 4

[engines]
smtbmc yices

[script]
stage1: read_slang cpi_pkg.sv cpi_farrow_reference.sv cpi_farrow.sv farrow_miter.sv --top farrow_miter -G PROOF="stage1"
curve: read_slang cpi_pkg.sv cpi_farrow_reference.sv cpi_farrow.sv farrow_miter.sv --top farrow_miter -G PROOF="curve"
linear: read_slang cpi_pkg.sv cpi_farrow_reference.sv cpi_farrow.sv farrow_miter.sv --top farrow_miter -G PROOF="linear"
prep -top farrow_miter

[files]
cpi_pkg.sv
cpi_farrow_reference.sv
cpi_farrow.sv
farrow_miter.sv
