# Veldt-LSU

Veldt-LSU is the compressed render-target load-store unit of a four-core
shader cluster. It sits between the cluster's four shader cores and the L2,
holds open 16x16 RGBA8 tiles uncompressed in eight slices, and writes them
to the L2 in a lossless delta-compressed format. It is built in ASAP7 for
1.1 GHz at the SS corner as eight hardened `lsu_slice` partitions in two
rows of four around a horizontal spine that holds the top logic
(`veldt_lsu`), with 32 SRAM macros.

![The routed top: eight slices around the spine, with the port wires crossing the rows on M7](runs/veldt_lsu_final.png)

**The design is not signed off.** Both levels have reached GDS with
positive setup and hold slack in the layout flow, and the sign-off command
has been run on them, but no run has given SIGNOFF PASS. The open items
and their figures stand in `signoff/pending`, and the runs are recorded in
`runs/`.

## Targets

The slice's figures, the bench figures and the cell counts come from the
run record Fifth pass in `runs/`, a whole sign-off run of commit `8e11e07`.
The top's layout figures come from the record Fourth pass, which ran the RTL
before the last RTL changes (`PIXELS_PER_CYCLE` = 8, RTL checksum
`5b8f514a`); the top has not been run again since.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, sign-off | 0.909 ns, slack >= 0 | slice +29.5 ps over every mode and corner | Fifth pass |
| hold at FF, sign-off | slack >= 0 | slice +8.8 ps | Fifth pass |
| setup and hold of the top, layout flow | slack >= 0 | +7.5 ps setup, +9.0 ps hold | Fourth pass |
| store rate, resident stores, 2 and 4 cores | >= 1.0 a cycle | 1.016 | Fifth pass, bench `workload` |
| store rate, alternate words of successive blocks | 1.0 a cycle | 1.050 | Fifth pass, bench `workload` |
| store rate, four interleaved alternate-word streams | 1.0 a cycle | 0.690, open | `make stress` |
| encode cycles a block | <= 8 | 8.000 at 4 pixels a cycle | Fifth pass, bench `workload` |
| load hit, request to response | <= 8 cycles | 7 | Fifth pass, bench `workload` |
| mutants caught, general and control | 85% and 70% | 27 of 30 and 15 of 20 | sign-off `mutants` at the top |
| slice cells after synthesis | planned 26,000, ceiling 52,000 | 50,909 | Fifth pass |
| top cells of its own after synthesis | planned 16,000, ceiling 32,000 | 27,641 | Fourth pass |
| SLVT share | <= 28% | slice 9.5% (Fifth pass), top 5.7% (Fourth pass) | run records |
| slice utilization at placement, before repair | 43% | within one point on this commit's RTL | `make ci-check-floorplan` |
| channels between slices | <= 12 um | 10.08 um | Veldt-LSU floorplan |
| keep-out 20 x 20 um, no cells, no M1 to M4 | held | held | `make check-floorplan-top` |
| layers | slice M1 to M6, top M1 to M7 | held | floorplan checks |
| DRC and LVS | no class beyond a stock block's | slice passes both | Fifth pass |
| static IR drop | slice 1.0%, top 2.0% | slice 0.56% with every M6 pin fed; top not measured | Fifth pass |
| slice power on the workload | none | 36.5 mW | Fifth pass |
| sign-off, both levels, both revisions | SIGNOFF PASS | not reached: the slice passes 22 checks and fails mutants (25 of 30 in its own draw) and gate-level runs | `signoff/pending` |

Revision B (per-channel base selection) is specified and modelled in the
reference model, but its RTL patch is not written yet.

## Documents

The documents are in `doc/`, in reStructuredText: Veldt-LSU specification
(structure, formats, budgets, sizes and departures from the plan), Veldt-LSU
interface (ports, registers, ordering outcomes and resets), Veldt-LSU
floorplan, Veldt-LSU constraints, Veldt-LSU protocol model, Veldt-LSU
design review and Veldt-LSU verification (the test plan). The run table and
the run records are in `runs/`, and the tools, their versions and which tool
runs each step in `tools/`.

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools
named in the tools README (`tools/`), OpenROAD, KLayout, Verilator and rumur (for
`make model`), and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS counts as signed off.

## Test

    make ci

runs what CI runs on every landing: the sign-off command's lock, design,
bench and mutation checks at both levels, the slice and top flows through
global placement with their equivalence proof, floorplan checks and early
sign-off, and the four-state reset runs. `.ci/run` installs what it needs
and then runs it. `make signoff` rebuilds every level from a clean checkout
to GDS and runs the sign-off command and the project's own checks. `make
model` runs the protocol models and `make stress` the stress runs, both
outside CI.
