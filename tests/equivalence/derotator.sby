[tasks]
lane0
lane5

[options]
mode prove
# The stage relations in the miter hold from their own stage's first cycle
# on, so two steps are enough for induction and the base case stays short.
depth 2

[engines]
smtbmc yices

[script]
lane0: read_slang cpi_pkg.sv cpi_phase_accumulator.sv cpi_derotator_reference.sv cpi_derotator.sv derotator_miter.sv --top derotator_miter -G LANE=0
lane5: read_slang cpi_pkg.sv cpi_phase_accumulator.sv cpi_derotator_reference.sv cpi_derotator.sv derotator_miter.sv --top derotator_miter -G LANE=5
prep -top derotator_miter
# The sine table is read as a ROM, whose contents would be free state under
# induction, so it is mapped to logic.
memory_map -rom-only
opt -fast

[files]
cpi_pkg.sv
cpi_phase_accumulator.sv
cpi_derotator_reference.sv
cpi_derotator.sv
derotator_miter.sv
