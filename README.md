# dotterel-drx

dotterel-drx is the receive datapath of an MRI receiver: each coil's 16-bit
converter stream at 375 MS/s is mixed down by its own NCO and CORDIC mixer,
decimated by a fourth-order CIC filter and resampled to the sequence's dwell
time by a cubic polyphase-Farrow filter, and the results leave as 64-bit
tagged words on one valid/ready stream. The block is built for ASAP7 at
1.5 GHz (SS, 0.63 V, 100 C) as 16 hardened `drx_tile` partitions under
`drx_top`, with ten SRAMs on a spine along the north edge. With one lane a
tile it serves 64 coils.

![Routed drx_top](doc/images/drx_top.png)

The design is **not signed off**. See Status below.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, 5% OCV, 20 ps uncertainty, 666.67 ps | >= 0 | tile +31.2 ps, top +16.1 ps (sign-off slack check); the clean CI build routes at +27.0 and +9.4 ps in the flow's own timing | `first-signoff`, CI of `7b22bc0` |
| hold at FF, 8 ps uncertainty | >= 0 | tile +8.3 ps, top +4.8 ps (sign-off) | `first-signoff` |
| flat timing across the hierarchy | >= 0 | +4.0 ps setup at SS, +2.0 ps hold at FF | `make flat-timing` on `top-routed` |
| cells a tile | planned 18,000 | 25,787 at synthesis with one lane (two lanes: 51,681) | `first-synthesis`, `tile-one-lane` |
| tile utilization | 68% | 68.0% at the floorplan, 72.4% routed | floorplan check, `tile-handoff` |
| channels between tiles | at most 10 um | 7.6 um | floorplan check |
| scan chains | at most 500 flops | tile 32 of 222 to 311, top 24 of 361 to 368 | `tile-handoff`, `top-placed` |
| event latency | at most 7 cycles | 7 | bench `strobe_slots` |
| sample latency | at most 23 cycles | 22 | bench `gate_ratio` |
| input rate a coil | 375 MS/s | 375.0 | bench `workload` |
| output rate a coil | 5 MS/s | 5.0 | bench `workload` |
| lost words at the shortest dwell | 0 | 0 | bench `workload` |
| port-register skew | within 30 ps of the mean | at most 17.0 ps | `make port-skew` on `top-routed` |
| broadcast loads | at most 32 | up to 38 on 15 tile registers; the clone step that mends them is not yet in the flow, pending | `make loads` |
| SLVT share | at most 28% | 0% (LVT only) | `make slvt` |
| IR drop | 1% tile, 2% top | passed at both levels | `first-signoff` |
| DRC, LVS | no error beyond a stock block's | passed at both levels | `first-signoff` |

Figures come from commit `7b22bc0` and the runs named in `runs/runs.csv`;
timing that touches the SRAMs rests on their typical-only view and is an
estimate.

## Status

The RTL is frozen at commit `4a41f9d`. Later RTL changes need a reason from
a report, a review or a failing test.

Closed:
- specification, interface specification, integration notes, design review
  table, reference model, full RTL of both levels, self-checking testbench
  (11 runs) with coverage and mutants passing at both levels
- both levels from synthesis to GDS and hand-off views, with a first whole
  sign-off run of each (see `runs/2026-12-23-first-signoff.rst`)
- the project's own checks: floorplan and scan targets, four-state reset,
  scan shift, flat timing, loads and clones, port-register skew, SLVT share,
  equivalence

Open (each in `signoff/pending`):
- a top built on tile views with clones routed at -5.3 ps on the
  coefficient broadcast across the spine (run `ci-trial-top`)
- the clone step is kept out of placement until equivalence proves a cloned
  tile, so 15 tile registers still drive up to 38 loads
- no whole run with `--record` on the final layouts yet, so `record` and the
  top's `levels` are open, and the design is not signed off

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
