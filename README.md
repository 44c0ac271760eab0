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

Release 1.1, for power on the sustained workload, is signed off at commit
`f39f8d2`. One `make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`, from a
fresh clone of that commit with an empty build folder and an empty home,
gave SIGNOFF PASS for `drx_tile` and `drx_top` in the whole run and in the
release run of each, the power goals among them, and passed every check of
the project's own, flat timing across the hierarchy among them (run
`rel13`, recorded in `runs/2026-12-24-release-1.1.rst`, figures in
`runs/signoff.csv`). The two clean runs before it failed: `rel11` (commit
`12122dc`) on the tile's RTL read of the CIC's integrator rings, and
`rel12` (commit `d4982c0`) on 2.0 ps of the top's setup, which the top ECO
of `f39f8d2` mends.

Release 1.0 stays signed off at commit `84e68c6` (run `release-4`,
recorded in `runs/2026-12-24-release.rst`) and builds from that commit.

| Power on the sustained workload, TT | Goal | Release 1.0 (`release-4`) | Release 1.1 (`rel13`) |
|---|---|---|---|
| drx_tile | at most 16.9 mW | 17.84 mW | 16.81 mW |
| drx_top, each tile at its own run | at most 330 mW | 384.0 mW | 329.39 mW |
| of which the sixteen tiles | | 285.4 mW | 268.96 mW |
| of which the ten SRAMs, 3 mW each stated | | 71.7 mW | 32.73 mW |
| of which the top's flops and clock tree | | 26.1 mW | 26.78 mW |

The SRAMs are clocked through a clock gate enabled by their access, and
each CIC integrator keeps three of its four coils' sums in a ring written
one entry a cycle behind its own clock gate. The breakdown by unit and cell
class before and after is in `runs/2026-12-24-power.rst`; `make
power-breakdown` writes it, and the hand-off folder of each level holds it
beside the power figure. The block's margin to its goal is 0.6 mW and the
tile's 0.09 mW.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, 5% OCV, 20 ps uncertainty, 666.67 ps | >= 0 | tile +30.9 ps, top +4.8 ps (sign-off) | `rel13` |
| hold at FF, 8 ps uncertainty | >= 0 | tile +6.9 ps, top +1.7 ps (sign-off) | `rel13` |
| flat timing across the hierarchy, both modes | >= 0 | +4.1 ps setup at SS, +2.0 ps hold at FF, both modes | `rel13` |
| outline, tile | at most 7,700 um2 | 61.560 x 123.120 um, 7,579.3 um2 | `rel13` |
| outline, block | at most 204,600 um2 | 1,100.952 x 183.600 um, 202,134.8 um2 | `rel13` |
| cells, block | estimate 320,000 | 451,960 routed (16 x 25,701 + 40,744) | `rel13` |
| cells a tile | planned 18,000 | 22,736 synthesized, 25,701 routed, with one lane | `rel13` |
| tile utilization | 68% | 68.0% at the floorplan, 72.6% routed | `rel13` |
| channels between tiles | at most 10 um | 7.56 um | floorplan check, `rel13` |
| scan chains | at most 500 flops | 536 chains of 223 to 392 flops (tile 32 of 223 to 315), all shifted | `rel13` |
| event latency | at most 7 cycles | 7 | bench `strobe_slots`, `rel13` |
| sample latency | at most 23 cycles | 22 | bench `gate_ratio`, `rel13` |
| input rate a coil | 375 MS/s | 375.0 | bench `workload`, `rel13` |
| output rate a coil | 5 MS/s | 5.0 | bench `workload`, `rel13` |
| lost words at the shortest dwell | 0 | 0 | bench `workload`, `rel13` |
| mutants caught | 85% of 30, 70% of 20 | tile 90% and 90%, top 93% and 80% | `rel13` |
| port-register skew | within 30 ps of the mean | at most 15.2 ps; `aclk_out` leads by 29.2 ps at SS, 18.7 ps at FF | `rel13` |
| broadcast loads | at most 32 | at most 32, with 246 register clones | `rel13` |
| SLVT share | at most 28% | 0% (LVT only) | `rel13` |
| IR drop | 1% tile, 2% top | tile 0.52%, top 1.39% | `rel13` |
| power on the sustained workload | tile 16.9 mW, block 330 mW | tile 16.81 mW, block 329.39 mW | `rel13` |
| DRC, LVS | no error beyond a stock block's | passed at both levels | `rel13` |

Figures come from run `rel13`, the clean `make signoff SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1` of commit `f39f8d2`, whose sign-off figures stand in
`runs/signoff.csv`. Timing, power and IR drop that touch the SRAMs rest on
their typical-only view and are estimates. Release 1.0's figures stand in
`runs/2026-12-24-release.rst`.

## Status

The RTL is frozen at commit `4a41f9d`, and its changes for release 1.1 have
the power breakdown as their reason. Later RTL changes need a reason from
a report, a review or a failing test.

Closed:
- specification, interface specification, integration notes, design review
  table, verification plan, reference model, full RTL of both levels,
  self-checking testbench (11 runs) and the tile's word-port testbench,
  with coverage and mutants passing at both levels
- both levels from synthesis to GDS and hand-off views, with register
  clones at placement proved by equivalence, and the whole sign-off and the
  release run of each level in one clean run (`runs/signoff.csv`)
- the project's own checks: floorplan and scan targets, four-state reset,
  scan shift, flat timing, loads and clones, port-register skew, SLVT share,
  hold buffers by class, timing views against the routed layouts,
  equivalence, power breakdown by unit and cell class
- release 1.1: block power 329.39 mW against 330, tile 16.81 mW against
  16.9, every target of release 1.0 held (run `rel13`)

Open:
- Margins are thin in run `rel13`: top hold +1.7 ps in sign-off (into a
  coefficient SRAM's `ce_in`), +2.0 ps in flat timing at FF (a tile's chain
  end at `scan_out[508]`), top setup +4.8 ps (the `seq_gate` port
  register); power 0.6 mW under the block's goal and 0.09 mW under the
  tile's.
- The flow's extraction reads 3 to 5% less capacitance than sign-off's on
  long top wires; the top ECO allows for it on the register read return
  alone (`flow/top/11_eco.tcl`).
- Power not yet recovered: gating the top's broadcast data fields, the
  sample buffers' hold and port registers and the SRAM read registers
  (top flops 16.2 mW), the tile's clock tree (2.6 mW).
- The tile's draw of mutants with `--seed 2` catches 26 of 30, one of them
  only in the tile's word-port testbench, which does not count at a release,
  and the top's draw leaves a survivor that no port sees (see the
  verification plan, Known weaknesses).
- Timing, power and IR drop that touch the SRAMs rest on their typical-only
  view.

## Building and handing off

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, bad-input cases of the checks, sign-off's function checks, both levels to the routed layout, flow gate, early checks, floorplan check, equivalence |
| `make signoff` | from an empty build: both levels to GDS and views, the whole sign-off of each level, every own check, equivalence and the hand-off; `SIGNOFF_RECORD=1` records the figures, `SIGNOFF_RELEASE=1` adds the release runs |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode of both levels, with the clone report, the power figures and the views check, in `build/handoff/` |
| `make finish-tile`, `make finish-top` | one level to its final layout, rerunning only the stages whose inputs changed |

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
