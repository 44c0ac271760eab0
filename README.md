# dotterel-drx

dotterel-drx is the receive datapath of an MRI receiver: each coil's 16-bit
converter stream at 375 MS/s is mixed down by its own NCO and CORDIC mixer,
decimated by a fourth-order CIC filter and resampled to the sequence's dwell
time by a cubic polyphase-Farrow filter, and the results leave as 64-bit
tagged words on one valid/ready stream. The block is built for ASAP7 at
1.5 GHz (SS, 0.63 V, 100 C) as 16 hardened `drx_tile` partitions under
`drx_top`, with ten SRAMs on a spine along the north edge. With one lane a
tile it serves 64 coils.

![Routed drx_top, run rel16](doc/images/drx_top.png)

Release 1.3 adds one register in metal alone on release 1.2's layout: bit 3
of `STATUS` tells the host that an instant was lost since it last read
`STATUS`, and the metal revision in `ID` reads 0x02. The change is
`eco/status_loss.patch`, applied to a copy of `rtl/` and `tb/`, and `make
signoff` now builds release 1.2's base, checks it against that release's
digests and makes and signs off the change. Its clean release run has not
been made yet, so release 1.3 is not signed off; the trial runs on release
1.2's base below passed every sign-off check and every check of the
project's own that they ran (`runs/2026-12-25-release-1.3-trials.rst`).

Release 1.2 is signed off at commit `61db1ca`. Its clean run `rel16`,
`make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1` from a fresh clone with an
empty build folder, passed every item: the whole sign-off and the release
run of `drx_tile` and of `drx_top` (SIGNOFF PASS), the power goals among
them, and every check of the project's own (recorded in
`runs/2026-12-24-release-1.2.rst`, figures in `runs/signoff.csv`). The two
clean runs before it failed: `rel14` (commit `645d036`) in the top's
coverage and mutants, whose extra bench did not build in sign-off's
simulator, and `rel15` (commit `a8c32c8`) in flat timing's hold at FF and in
the check of the register clones.

Release 1.2 readies the base layers for a functional change made in metal
alone. Both levels hold clusters of spare cells (inverters and buffers of
two strengths, NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2 and a scan flop), placed
after global placement and kept from repair, within 20 um of every tile
register and 30 um of every top register. Bits 7:0 of `ID` are a metal
revision (0x01), each bit driven by one of a pair of tie cells side by side.
`make eco-tile` and `make eco-top` make a metal-only change from an RTL
patch on the finished layouts, and `make eco-trial-tile` and `make
eco-trial-top` try it on the trial patches in `eco/`
(`runs/2026-12-24-metal-eco-trial.rst`). The finish and ECO stages now
extract the layout as sign-off does, so that the flow's final slack lies
within 3 ps of sign-off's (`runs/2026-12-24-correlation.rst`), and the top
ECO's 15 ps of extra setup uncertainty is gone. The top ECO aims hold 10 ps
above zero, which covers the gap of some 5.5 ps between flat timing and the
top's timing by the tiles' views on the word port paths (run `rel15`).

Release 1.1 stays signed off at commit `f39f8d2` (run `rel13`, recorded in
`runs/2026-12-24-release-1.1.rst`), and release 1.0 at commit `84e68c6`
(run `release-4`, recorded in `runs/2026-12-24-release.rst`). Each builds
from its commit.

| Power on the sustained workload, TT | Goal | Release 1.0 (`release-4`) | Release 1.1 (`rel13`) | Release 1.2 (`rel16`) |
|---|---|---|---|---|
| drx_tile | at most 16.9 mW | 17.84 mW | 16.81 mW | 16.75 mW |
| drx_top, each tile at its own run | at most 330 mW | 384.0 mW | 329.39 mW | 328.64 mW |
| of which the sixteen tiles | | 285.4 mW | 268.96 mW | 267.94 mW |
| of which the ten SRAMs, 3 mW each stated | | 71.7 mW | 32.73 mW | 32.72 mW |
| of which the top's flops and clock tree | | 26.1 mW | 26.78 mW | 27.97 mW |

| Spares, run `rel16` | drx_tile | drx_top |
|---|---|---|
| clusters | 32 | 92 |
| spare gates | 384, 1.48% of the tile's cells | 1104, 2.72% of the block's own cells |
| spare flops | 32 | 92 |
| farthest register from a full cluster | 16.8 um (limit 20) | 25.5 um (limit 30) |

| Flow's final slack less sign-off's, run `rel16` | Setup at SS, 20 worst ends | Hold at FF, 20 worst ends | Ends over 3 ps |
|---|---|---|---|
| drx_tile func | -0.12 to +0.03 ps | -0.01 to +0.34 ps | 0 of 40 |
| drx_tile shift | +1.89 to +2.08 ps | -0.01 to +0.34 ps | 0 of 40 |
| drx_top func | -0.19 to +1.88 ps | +0.81 to +0.85 ps | 0 of 40 |
| drx_top shift | +1.88 to +1.92 ps | +0.81 to +0.85 ps | 0 of 40 |

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, 5% OCV, 20 ps uncertainty, 666.67 ps | >= 0 | tile +33.6 ps, top +5.1 ps (sign-off) | `rel16` |
| hold at FF, 8 ps uncertainty | >= 0 | tile +8.8 ps, top +9.1 ps (sign-off) | `rel16` |
| flat timing across the hierarchy, both modes | >= 0 | +5.5 ps setup at SS, +3.9 ps hold at FF | `rel16` |
| outline, tile | at most 7,700 um2 | 61.560 x 123.120 um, 7,579.3 um2 | `rel16` |
| outline, block | at most 204,600 um2 | 1,100.952 x 183.600 um, 202,134.8 um2 | `rel16` |
| cells, block | estimate 320,000 | 463,760 routed (16 x 26,369 + 41,856), spares included | `rel16` |
| cells a tile | planned 18,000 | 22,736 synthesized, 26,369 routed with 448 spare and tie cells, one lane | `rel16` |
| tile utilization | 68% | 68.0% at the floorplan, 73.7% routed | `rel16` |
| channels between tiles | at most 10 um | 7.56 um | floorplan check, `rel16` |
| scan chains | at most 500 flops | 536 chains of 235 to 404 flops (tile 32 of 235 to 311), all shifted; spare flops off the chains, named by the checks | `rel16` |
| spare cells | 1% of a level's cells, 16 flops a tile and 32 at the top, 20 um and 30 um reach | tile 1.48%, 32 flops, 16.8 um; top 2.72%, 92 flops, 25.5 um | `rel16` |
| flow's final slack against sign-off's | within 3 ps | 0 of 160 ends over, at most 2.08 ps | `rel16` |
| event latency | at most 7 cycles | 7 | bench `strobe_slots`, `rel16` |
| sample latency | at most 23 cycles | 22 | bench `gate_ratio`, `rel16` |
| input rate a coil | 375 MS/s | 375.0 | bench `workload`, `rel16` |
| output rate a coil | 5 MS/s | 5.0 | bench `workload`, `rel16` |
| lost words at the shortest dwell | 0 | 0 | bench `workload`, `rel16` |
| mutants caught | 85% of 30, 70% of 20 | tile 90% and 90%, top 90% and 80% | `rel16` |
| port-register skew | within 30 ps of the mean | at most 11.1 ps; `aclk_out` leads by 26.7 ps at SS, 16.7 ps at FF | `rel16` |
| broadcast loads | at most 32 | at most 32 | `rel16` |
| SLVT share | at most 28% | 0% (LVT only) | `rel16` |
| IR drop | 1% tile, 2% top | tile 0.39%, top 1.39% | `rel16` |
| power on the sustained workload | tile 16.9 mW, block 330 mW | tile 16.75 mW, block 328.64 mW | `rel16` |
| DRC, LVS | no error beyond a stock block's | passed at both levels | `rel16` |

Figures come from run `rel16`, the clean `make signoff SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1` of commit `61db1ca`, whose sign-off figures stand in
`runs/signoff.csv`; release 1.1's figures stand in
`runs/2026-12-24-release-1.1.rst`. Timing, power and IR drop that touch the SRAMs rest on
their typical-only view and are estimates. Release 1.0's figures stand in
`runs/2026-12-24-release.rst`.

## Status

The RTL is frozen at commit `4a41f9d`. Its changes for release 1.1 have the
power breakdown as their reason, and release 1.2's metal revision in `ID`
the base's readiness for metal-only changes. Later RTL changes need a
reason from a report, a review or a failing test, and after this release
they are made as metal-only ECOs where the stage can make them.

Closed:
- specification, interface specification, integration notes, design review
  table, verification plan, reference model, full RTL of both levels,
  self-checking testbench (11 runs), the tile's word-port testbench and the
  revision bench, with coverage and mutants passing at both levels
- both levels from synthesis to GDS and hand-off views, with register
  clones at placement proved by equivalence, and the whole sign-off and the
  release run of each level in one clean run for release 1.1 (`rel13`) and
  for release 1.2 (`rel16`)
- the project's own checks: floorplan and scan targets, spares and revision
  cells, four-state reset, scan shift, flat timing, loads and clones,
  port-register skew, SLVT share, hold buffers by class, timing views
  against the routed layouts, equivalence, power breakdown by unit and cell
  class, correlation of the flow's final slack with sign-off's
- release 1.2: spare clusters and the metal revision at both levels, the
  metal-only ECO stage with a trial at each level on the release's own
  layouts (the top's on `rel16`, with its six sign-off checks passing in
  two runs), the final extraction
  brought to sign-off's, block power 328.64 mW against 330 and tile
  16.75 mW against 16.9 (run `rel16`)
- mutant survivors: the two of release 1.1 and three of the four control
  survivors of the top's draw proved unobservable at the ports for inputs
  that the specification allows (`make formal-mutants`), with the input
  rules that those proofs take proved at the top
- release 1.3's change, made and checked on a copy of release 1.2's base
  (`runs/2026-12-25-release-1.3-trials.rst`): the specification and review
  of the change, the patch of the RTL and the bench, the patched bench (11
  runs passing), the unit bench of a loss with `LOST` saturated, the stage
  with scan stitching in metal, reach-aware choice of spares, slew buffers
  and the reroute report, the spare and floorplan checks that see used
  cells, the ECO configuration with the block's power goal; sign-off's
  checks of the changed top all passed in two partial runs (no whole run
  yet), and so did scan shift, flat timing, loads, port skew, SLVT, views,
  correlation, spares, floorplan and equivalence on it

Open:
- Release 1.3 is not signed off: its clean `make signoff SIGNOFF_RECORD=1
  SIGNOFF_RELEASE=1` run (base, change, whole sign-off and release run of
  the tile and of the changed top, every own check, hand-off), planned at
  about four and a half hours, has not been made. The figures for release
  1.3 in the integration notes come from the trial runs, not from it.
- The stage leaves 534 neighbour nets moved by the detailed router's
  repair of the new wires (663 in sign-off's count); their worst setup
  and hold are listed before and after, and no way was found to keep
  them in place (fixed wires stall the router).
- The checker gave no answer on the changed layout's own netlist, so the
  changed top's equivalence with the RTL is proved in two steps.
- Margins stay thin in run `rel16`: top setup +5.1 ps (sign-off, at
  `u_out_gather.fifo_count[4]`), flat hold +3.9 ps at FF (a tile's word port
  into a sample buffer), flat setup +5.5 ps; power 1.36 mW under the
  block's goal and 0.15 mW under the tile's.
- The trials' sign-off ran six checks, not a whole run: the design's RTL of
  a whole run would still be the base's. The stage rewires register data
  only; a change of a clock gate's enable, an output port or a macro pin
  stops it.
- The flow times the clock at the register that an output budget counts
  from early for setup and late for hold, and sign-off the other way round,
  so such ends read pessimistic in the flow: by 51 ps at `scan_out[516]` in
  shift mode on `rel13`'s layouts, the one end over 3 ps there. No end of
  this kind is among sign-off's 20 worst on `rel16`, and no setting of the
  router was found for it. The top ECO's early hold budget on the AXI4-Lite
  outputs stays, for flat timing's gap on `axi_bresp[0]` (run `rel12`).
- Power not yet recovered: gating the top's broadcast data fields, the
  sample buffers' hold and port registers and the SRAM read registers, the
  tile's clock tree.
- Mutants: the control survivor top 94 (a coil 3 output written to the
  window while its queue drains) rests on reasoning only, since its proof
  needs the decimation grid as an input rule and did not finish. Every
  proved survivor still survives sign-off's draws, which know no input
  rules.
- Timing, power and IR drop that touch the SRAMs rest on their typical-only
  view.

## Building and handing off

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, bad-input cases of the checks, sign-off's function checks, both levels to the routed layout, flow gate, early checks, floorplan check, equivalence |
| `make signoff` | from an empty build: both levels to GDS and views, release 1.2's base checked against its digests, the metal-only change of `RELEASE_PATCH` (release 1.3's by default) on it, the whole sign-off of the tile and of the changed top, every own check on the changed top, equivalence, correlation and the hand-off; `SIGNOFF_RECORD=1` records the figures, `SIGNOFF_RELEASE=1` adds the release runs; `RELEASE_PATCH=` signs off the base alone as release 1.2 did (4 h 1 min in run `rel16`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode of both levels, with the clone report, the power figures and the views check, in `build/handoff/`; for the changed top also its chain order, spare map with the cells taken, revision cells, the layers that changed and the comparison of its LEF with release 1.2's |
| `make finish-tile`, `make finish-top` | one level to its final layout, rerunning only the stages whose inputs changed |
| `make eco-tile ECO_PATCH=eco/NAME.patch`, `make eco-top ...` | a metal-only change of the RTL and bench on a finished level, in `build/eco/`; `make eco-top` alone makes release 1.3's |
| `make eco-bench-top`, `make bench-loss-flag` | sign-off's lock, design and bench checks on the patched RTL with the patched bench, and the unit bench of the loss flag with `LOST` saturated |
| `make check-base` | the base's final DEF, netlist and abstracts against release 1.2's digests |
| `make eco-trial-tile`, `make eco-trial-top` | the stage on the committed trial patch and its six sign-off checks; about 9 and 75 minutes |
| `make check-spares`, `make correlation` | the spare check of both levels, and the flow's final slack beside sign-off's after a sign-off run |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, the checks' bad-input cases, sign-off's lock, design and bench
checks at both levels, the flow at full size at both levels, the flow gate,
sign-off's early checks on the placed levels, the floorplan check, the
equivalence of each level's last netlist with the RTL, and release 1.3's
patched bench on its patched RTL with the unit bench of the loss flag. It
took 28 min 44 s on commit `5db4036` from a fresh clone with an empty HOME.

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
| `tests/` | unit benches, the revision bench (`bench/`), proofs of mutants (`formal/`), test inputs (`cases/`) |
| `eco/` | release 1.3's change (`status_loss.patch`), the trial patches, and release 1.2's digests |
