# Veldt-LSU

Veldt-LSU is the compressed render-target load-store unit of a four-core
shader cluster. It sits between the cluster's four shader cores and the L2,
holds open 16x16 RGBA8 tiles uncompressed in eight slices, and writes them
to the L2 in a lossless delta-compressed format. It is built in ASAP7 for
1.1 GHz at the SS corner as eight hardened `lsu_slice` partitions, in two
rows of four around a horizontal spine that holds the top logic
(`veldt_lsu`).

![Placed slice](runs/lsu_slice_place.png)

The design is not signed off. The table gives each target against the
latest measured figure and the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| to be filled | | | |

## Documents

- `doc/spec.rst`: the specification, with the structure, formats, budgets and sizes
- `doc/interface.rst`: ports, registers, ordering outcomes and resets
- `doc/floorplan.rst` and `doc/constraints.rst`: floorplan, clocking and constraints, derived
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the test plan
- `runs/`: the run table and records
- `tools/README.rst`: the tools, their versions and which runs each step

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator, and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off.

## Test

    make ci

runs what CI runs on every landing (`.ci/run` installs what it needs and
then runs it). `make signoff` rebuilds every level from a clean checkout to
GDS and runs the sign-off command and the project's own checks. `make
model` runs the protocol models, outside CI.
