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

Release 1.0 is signed off at commit `84e68c6`. One `make signoff` with the
release runs, from a clean checkout of that commit with an empty build
folder, gave SIGNOFF PASS for `drx_tile` and `drx_top`, in the whole run
and in the release run of each, and passed every check of the project's
own, flat timing across the hierarchy among them (run `release-4`, recorded
in `runs/2026-12-24-release.rst`).

Release 1.1, for power on the sustained workload, is not yet signed off.
Its clean `make signoff` with the release runs, of commit `12122dc` (run
`rel11`, recorded in `runs/2026-12-24-release-1.1.rst`), passed every own
check and every sign-off check of both levels but one: the tile's RTL read,
which took the CIC's new integrator rings for a memory (the top's `levels`
check failed on the tile's report alone). Commit `1a6bf0c` mends that, and
its tile passes the `rtl` and `equiv` checks; its whole release run has not
been made. The table below stays release 1.0's.

| Power on the sustained workload, TT | Goal | Release 1.0 (`release-4`) | Release 1.1 (`rel11`, parts from `pw-gated`) |
|---|---|---|---|
| drx_tile | at most 16.9 mW | 17.84 mW | 16.77 mW |
| drx_top, each tile at its own run | at most 330 mW | 384.0 mW | 328.09 mW |
| of which the ten SRAMs, 3 mW each stated | | 71.7 mW | 32.7 mW |
| of which the top's flops and clock tree | | 26.1 mW | 26.2 mW |

The SRAMs are now clocked through a clock gate enabled by their access, and
each CIC integrator keeps three of its four coils' sums in a ring written
one entry a cycle behind its own clock gate. The breakdown by unit and cell
class before and after is in `runs/2026-12-24-power.rst`, and
`make power-breakdown` writes it for the hand-off.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| setup at SS, 5% OCV, 20 ps uncertainty, 666.67 ps | >= 0 | tile +27.1 ps, top +5.6 ps (sign-off) | `release-4` |
| hold at FF, 8 ps uncertainty | >= 0 | tile +8.8 ps, top +3.8 ps (sign-off) | `release-4` |
| flat timing across the hierarchy, both modes | >= 0 | +10.6 ps setup at SS, +1.1 ps hold at FF, both modes | `release-4` |
| outline, tile | at most 7,700 um2 | 61.938 x 124.200 um, 7,692.7 um2 | `release-4` |
| outline, block | at most 204,600 um2 | 1,107.810 x 184.680 um, 204,590.4 um2 | `release-4` |
| cells, block | estimate 320,000 | 459,782 placed (16 x 26,829 + 30,518), 497,772 routed (16 x 28,698 + 38,604) | `release-4` |
| cells a tile | planned 18,000 | 25,787 synthesized, 28,698 routed, with one lane | `release-4` |
| tile utilization | 68% | 68.0% at the floorplan, 72.6% routed | `release` |
| channels between tiles | at most 10 um | 7.6 um | floorplan check |
| scan chains | at most 500 flops | tile 32 of 230 to 306, top 24 chains of its own of 334 to 392 (536 with the tiles' chains), all 536 shifted | `release-4` |
| event latency | at most 7 cycles | 7 | bench `strobe_slots`, `release-4` |
| sample latency | at most 23 cycles | 22 | bench `gate_ratio`, `release-4` |
| input rate a coil | 375 MS/s | 375.0 | bench `workload`, `release-4` |
| output rate a coil | 5 MS/s | 5.0 | bench `workload`, `release-4` |
| lost words at the shortest dwell | 0 | 0 | bench `workload`, `release-4` |
| mutants caught | 85% of 30, 70% of 20 | tile 90% and 90%, top 93% and 80% | `release-4` |
| port-register skew | within 30 ps of the mean | at most 10.6 ps; `aclk_out` leads by 26.9 ps at SS, 16.7 ps at FF | `release-4` |
| broadcast loads | at most 32 | at most 32, with 246 register clones | `release-4` |
| SLVT share | at most 28% | 0% (LVT only) | `release-4` |
| IR drop | 1% tile, 2% top | tile 0.67%, top 1.84% | `release-4` |
| power on the sustained workload | reported | tile 17.8 mW, block 384 mW with each tile counted at its own 17.8 mW | `release-4` |
| DRC, LVS | no error beyond a stock block's | passed at both levels | `release-4` |

Figures come from run `release-4`, the clean `make signoff
SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1` of commit `84e68c6`, whose sign-off
figures stand in `runs/signoff.csv`; the tile's routed utilization comes
from run `release` (commit `a3474a8`, the same tile). Timing that touches
the SRAMs rests on their typical-only view and is an estimate.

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
  equivalence

Open:
- Release 1.1: the clean `make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`
  of commit `1a6bf0c`, its record and `runs/signoff.csv` from it. The
  integration notes give the figures of run `rel11`, the layouts of
  `12122dc`: block die 1100.952 x 183.600 um, tile 61.560 x 123.120 um.
- In run `rel11` hold is thin: +2.1 ps at the top in sign-off and +0.2 ps
  in flat timing at FF (from a tile's word port into a sample buffer).
- The tile's draw of mutants with `--seed 2` catches 26 of 30, one of them
  only in the tile's word-port testbench, which does not count at a release
  (see the verification plan, Known weaknesses).
- Hold margins are thin: +3.8 ps at the top in sign-off and +1.1 ps in
  flat timing at FF (from `adc_frame[3]` into tile 3).
- Timing that touches the SRAMs rests on their typical-only view.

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
