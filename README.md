# Veldt-LSU

Veldt-LSU is the compressed render-target load-store unit of a four-core
shader cluster. It sits between the cluster's four shader cores and the L2,
holds open 16x16 RGBA8 tiles uncompressed in eight slices, and writes them
to the L2 in a lossless delta-compressed format. It is built in ASAP7 for
1.1 GHz at the SS corner as eight hardened `lsu_slice` partitions in two
rows of four around a horizontal spine that holds the top logic
(`veldt_lsu`), with 32 SRAM macros.

![The routed top: eight slices around the spine, with the port wires crossing the rows on M7](runs/veldt_lsu_final.png)

**Revision A is signed off at both levels.** The slice and the top each
give SIGNOFF PASS in a whole, recorded sign-off run (run record Eighth pass
in `runs/`). Revision B, the late change, is not built, so the hand-off
that needs both revisions is not complete. The open items and their
figures stand in `signoff/pending`. A clean checkout rebuilds both layouts
identical to the signed-off ones (Eighth pass, Clean rebuild); `make
signoff` has not been run whole in one command.

The RTL of revision A is frozen (Veldt-LSU specification, RTL freeze). The
slice outline is 226.368 x 112.05 um, which places the frozen RTL at 43.0%,
and the die is 936.576 x 314.01 um.

## Targets

Every figure below comes from the run record Eighth pass in `runs/`, on
the frozen RTL (checksum `0abc9aac`): the slice's whole sign-off run of
commit `dce15e7` and the top's whole sign-off run of commit `99ef6fe`, on
the layouts of the seventh pass, unless the row names another source.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.909 ns, slack >= 0 | slice +10.2 ps, top +5.0 ps, over both modes and every corner | sign-off `slack` |
| hold, every corner | slack >= 0 | slice +7.8 ps, top +6.3 ps, over both modes | sign-off `slack` |
| flat timing across the hierarchy, paths between registers | slack >= 0 | +23.1 ps setup at SS, +8.9 ps hold at FF | `make flat-timing` |
| store rate, resident stores, 2 and 4 cores | >= 1.0 a cycle | 1.016 | bench `workload` |
| store rate, alternate words of successive blocks | 1.0 a cycle | 1.050 | bench `workload` |
| store rate, four interleaved alternate-word streams | 1.0 a cycle | 0.690, open | `make stress` |
| encode cycles a block | <= 8 | 8.000 at 4 pixels a cycle | bench `workload` |
| load hit, request to response | <= 8 cycles | 7 | bench `workload` |
| mutants caught, general and control | 26 of 30 and 14 of 20 | slice 29 and 20, top 28 and 17 | sign-off `mutants` on commit `94d133f` (Eighth pass, Bench after the sign-off runs) |
| coverage, lines and branches | 90% | slice 99.8% and 99.6%, top 99.9% and 99.6% | sign-off `coverage` |
| slice cells after synthesis | planned 26,000, ceiling 52,000 | 50,905 | sign-off `size` |
| top cells of its own after synthesis | planned 16,000, ceiling 32,000 | 27,644 | sign-off `size` |
| SLVT share | <= 28% | slice 8.0%, top 5.8% | floorplan checks |
| slice utilization at placement, before repair | 43% | 43.0% | `make ci-check-floorplan` |
| channels between slices | <= 12 um | 10.368 um | `make check-floorplan-routed` |
| keep-out 20 x 20 um, no cells, no M1 to M4 | held | held, with no wire in it | `make check-floorplan-routed` |
| layers | slice M1 to M6, top M1 to M7 | held on the routed wires | `make check-floorplan-routed` |
| scan chains shift | every chain | 4 slice and 8 top chains | `make scan-shift` |
| DRC and LVS | no class beyond a stock block's | both levels pass both | sign-off `drc`, `lvs` |
| static IR drop | slice 1.0%, top 2.0% | slice 0.74% fed at the M7 crossings, top 0.87% fed at the chip's M8 crossings | sign-off `ir` |
| power on the workload | none | slice 36.8 mW, top 299.2 mW with its eight slices | sign-off `power` |
| sign-off, both levels, both revisions | SIGNOFF PASS | revision A: slice PASS, top PASS; revision B not built | sign-off, `signoff/pending` |

Figures through the SRAMs rest on their typical-only timing views and
their stated power, so they are estimates. The top's IR drop is fed where
the chip's M8 straps, 20 um apart, would cross its M7 straps; the chip's
grid is not part of this block, so their place is an assumption
(Veldt-LSU floorplan, Top power). Revision B (per-channel base selection) is specified and
modelled in the reference model, but its RTL patch is not written yet, so
neither its sign-off nor the pin-for-pin comparison of the two slice
abstracts exists.

## Documents

The documents are in `doc/`, in reStructuredText: Veldt-LSU specification
(structure, formats, budgets, sizes, RTL freeze and departures from the
plan), Veldt-LSU interface (ports, registers, ordering outcomes and
resets), Veldt-LSU floorplan, Veldt-LSU constraints (with flat timing),
Veldt-LSU protocol model, Veldt-LSU design review and Veldt-LSU
verification (the test plan, scan shift included). The run table and the
run records are in `runs/`, and the tools, their versions and which tool
runs each step in `tools/`.

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools
named in the tools README (`tools/`), OpenROAD, KLayout, Verilator and rumur (for
`make model`), and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS counts as signed off.

## Test

    make ci

runs what CI runs on every landing: the sign-off command's lock, design,
bench, coverage and mutation checks at both levels, the slice and top flows
through global placement with their equivalence proof, floorplan checks
and early sign-off, and the four-state reset runs. `.ci/run` installs what
it needs and then runs it. `make signoff` rebuilds every level from a clean
checkout to GDS and runs the sign-off command and the project's own checks
(routed floorplan checks, flat timing, scan shift, four-state and stress
runs). `make model` runs the protocol models and `make stress` the stress
runs, both outside CI.
