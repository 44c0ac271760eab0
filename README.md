# dotterel-drx

dotterel-drx is the receive datapath of an MRI receiver: each coil's 16-bit
converter stream at 375 MS/s is mixed down by its own NCO and CORDIC mixer,
decimated by a fourth-order CIC filter and resampled to the sequence's dwell
time by a cubic polyphase-Farrow filter, and the results leave as 64-bit
tagged words on one valid/ready stream. The block is built for ASAP7 at
1.5 GHz (SS, 0.63 V, 100 C) as 16 hardened `drx_tile` partitions under
`drx_top`, with ten SRAMs on a spine along the north edge. With one lane a
tile it serves 64 coils.

![Placed drx_top](doc/images/drx_top.png)

The design is **not signed off**. See Status below.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| core clock at SS, 5% OCV, 20/8 ps uncertainty | 666.67 ps | tile routed: +31.2 ps setup, +8.3 ps hold (sign-off slack check); top placed: +47.1 ps, ideal clocks | `tile-handoff`, `top-placed` |
| cells a tile | planned 18,000 | 26,564 at synthesis with one lane (two lanes: 51,681) | `first-synthesis`, `lanes-one-placement` |
| tile utilization | 68% | 68.0% at the floorplan, 72.4% routed | floorplan check, `tile-handoff` |
| channels between tiles | at most 10 um | 5.6 um | floorplan check |
| scan chains | at most 500 flops | tile 32 chains of 222 to 311; top 24 of 361 to 368 | `tile-handoff`, `top-placed` |
| event latency | at most 7 cycles | 7 | bench `strobe_slots` |
| sample latency | at most 23 cycles | 22 | bench `gate_ratio` |
| input rate a coil | 375 MS/s | 375.0 | bench `workload` |
| output rate a coil | 5 MS/s | 5.0 | bench `workload` |
| lost words at the shortest dwell | 0 | 0 | bench `workload` |
| broadcast loads | at most 32 | not yet measured on a placed netlist | - |
| SLVT share | at most 28% | 0% (LVT only) | `tile-handoff` |
| IR drop | 1% tile, 2% top | not yet run | - |

Figures come from commit `dbddff7` and the runs named in `runs/runs.csv`.

## Status

Closed:
- specification, interface specification, design review table, reference
  model, full RTL of both levels, self-checking testbench (11 runs, all pass)
- tile flow from synthesis to GDS and hand-off views; the top flow through
  placement

Open:
- the top's clock tree, routing and GDS
- a whole sign-off run of each level, flat timing across the hierarchy, the
  clone report and the port-register skew script
- mutants and coverage in CI

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, the checks' bad-input cases, sign-off's lock, design and bench
checks at both levels, the flow at full size at both levels, the flow gate,
sign-off's early checks on the placed levels, the floorplan check and the
equivalence of each level's last netlist with the RTL.

The sign-off is the installed `signoff` command, configured in `signoff/`.
The project also needs the synthesis, layout, simulation and equivalence
tools and the open tools listed in `tools/README.rst`.

| Folder | Content |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `tile/` the tile, `top/` the top |
| `tb/` | the top-level testbench and simulation models of kit cells |
| `model/` | the bit-exact reference model and the coefficient designer |
| `constraints/` | constraints by level and mode |
| `flow/` | layout stages of both levels |
| `tools/` | everything that names a tool |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, model guide |
| `runs/` | the table of runs and the records of deciding runs |
| `tests/` | unit benches, test inputs (`cases/`) |
