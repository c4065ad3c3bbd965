# Equivalence of the product stages

`BUILD_DIR=build/cpi tests/equivalence/run.sh` proves with SymbiYosys that
`cpi_derotator` (lanes 0 and 5) and `cpi_farrow` give the same outputs on
every cycle after their three stages have filled as their RTL at revision
337f0c2, from which the reference copies are generated. A proof that times
out or is left undecided counts as failed.

The Farrow interpolator is proven in three tasks, each by k-induction. The
`stage1` task proves the relation between the two copies' stage-1 registers
(the digit selects of mu, 3b, and the Booth digits of a, all against the
reference's own registers). The `curve` task assumes that relation and proves
the curve product. The `linear` task assumes the relation and the curve
product, and proves the linear product and the output. No task assumes what
it proves or what a later task proves, so the three together cover the whole
interpolator.

The two product tasks run once for each value of the upper six bits of the
reference's registered mu (64 cases each, `CASE_SECONDS` apiece), because
the solver left the induction undecided after half an hour with mu free and
closes each case in seconds. A product register depends only on the stage-1
registers one cycle before, so the cases together cover every state. A task
passes only when every case passes.

`run.sh --self-test` runs every task on its own copy with one wrong digit bit
in the stage that the task proves, and passes only when every task fails.
