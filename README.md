# Banting-DIR

Banting-DIR is one slice of the coherence directory of a 64-core processor,
built in ASAP7 for 1.0 GHz. For every line that a core caches it keeps a tag,
a state, an owner pointer and a count of sharers, answers read-shared,
read-exclusive, upgrade, writeback and clean-eviction requests, and sends
directed or broadcast invalidations whose acknowledgments it counts on eight
lanes. The slice has four directory banks (`dir_bank`, one hardened partition
placed four times, each with four `fakeram_256x64`), an invalidation engine
(`inv_engine`, a second partition with one `fakeregfile_64x64`) and the top
level `banting_dir` (request steering, egress arbiter with the snoop fence, the
272-bit fill-bus feedthrough, the control ring node on its own 250 MHz clock).
`OUTSTANDING` is 128.

![banting_dir after placement](doc/images/banting_dir_place.png)

The top after placement (run P2 below): the four banks across the north, the
engine centred under them, the top's west and east regions beside it.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, ideal
clocks (no clock tree yet). The SRAM views are typical only and carry 10%
derates, so every slack that crosses an SRAM is an estimate. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, after placement | 1.0 GHz, WNS no worse than -50 ps | WNS 0 and TNS 0 at every level (worst slack: bank +1.6 ps, engine +1.9 ps, top +84.2 ps) | P2, 71cd5a0 |
| Hold at FF | no violation | not run: needs the clock tree | -- |
| Request rate | at least 1.0 per cycle | 1.000 | CI1 bench `test=workload`, 71cd5a0 |
| Acknowledgment rate | at least 8.0 per cycle | 8.000 | CI1 `test=workload`, 71cd5a0 |
| Directory hit, port to port | at most 12 cycles | 9 | CI1 `test=latency`, 71cd5a0 |
| Last acknowledgment to completion | at most 7 cycles | 6 | CI1 `test=latency`, 71cd5a0 |
| Notice standing in for the last acknowledgment | stated: 13 cycles | 13 | CI1 `test=latency`, 71cd5a0 |
| Fill bus | exactly 2 cycles | 2 | CI1 `test=latency`, checked every cycle in every run, 71cd5a0 |
| Cells, synthesized (estimates) | bank 22,000, engine 19,000, top 10,000 | 8,138, 20,643, 6,140 (every flop a scan flop) | P2, 71cd5a0 |
| `OUTSTANDING` | 32 to 128, nearest the estimates | 128 | S1, e64e8f7 |
| Utilization at floorplan | bank 52%, engine 54% | 52.5%, 54.1% (after placement 52.6%, 54.4%) | P2, 71cd5a0 |
| SLVT share | at most 32% | bank 3.1%, engine 4.6%, top 1.6% | P2, 71cd5a0 |
| Outline | about 1.2:1, channels at most 12 um | 275.1 x 229.2 um (1.20:1), channel 11.34 um | P2, 71cd5a0 |
| Routing layers | partitions M1 to M6, top to M7, M8 and M9 power | as set; floorplan check passes at every level | P2, 71cd5a0 |
| Scan chains | about 1,000 flops, one domain each | bank 2 x 1,054; engine 4 x 852; top 2 x 1,071 on `clk`, 1 x 38 on `ring_clk` | P2, 71cd5a0 |
| Port budgets | as in the specification | constrained; `signoff --early` passes at every level | CI1, 71cd5a0 |
| Static IR drop | at most 3% per rail (partitions 1%, top 2%) | not run | -- |
| Bench, coverage, mutants | pass | bench and mutants pass at the bank and the top; engine mutants 25 of 30 (85% needed), open | CI1, 71cd5a0 |
| Sign-off | SIGNOFF PASS at every level | **not signed off**: no routed database yet | -- |

## What is closed and what is open

Closed: the specification, plan, integration notes and review table in `doc/`;
the protocol models (`make model`); the whole RTL at full size; the top-level
testbench with its reference model on the RTL at every level; constraints for
`func` and `shift` at every level; synthesis, floorplan, power grid and
placement at every level with scan flops in and chains stitched, meeting
timing at SS after placement.

Open, and listed in [signoff/pending](signoff/pending): everything after
placement (clock trees, hold, routing, GDS, extraction, IR drop, DRC and LVS),
so the design is **not signed off**. The bank is far below its size estimate
(see [runs/sizing.rst](runs/sizing.rst)).

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(default `/opt/orfs/flow`), and, for `make model` only, Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, mutants) at every level, both partitions through placement with their views, the top through synthesis, `signoff run --early` at every level, and the floorplan and scan check with its bad input |
| `make place` | every level from the committed files through placement (`build/LEVEL/4_place.odb`) |
| `make synth-LEVEL` ... `place-LEVEL`, `views-LEVEL` | one stage of one level; a stage reruns only when its inputs' content changes |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |
| `signoff run signoff/LEVEL.toml --only lock,design,bench` | the bench on the RTL for one level |

`build/` holds every result and is not committed; make it a link to a folder
with room (several GB).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `banting_pkg.sv` holds sizes, codes and packet layouts |
| `tb/` | testbench `banting_tb`, reference model, core and network model, SRAM models |
| `model/` | Murphi models and their makefile |
| `constraints/LEVEL/` | `func.sdc`, `shift.sdc`, the flow's `flow.sdc`, partition budgets |
| `flow/` | one script per stage and each level's plan |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `doc/` | interface specification, plan, floorplan, integration notes, design review, protocol models |
| `runs/` | table of runs and records of the runs that decided something |
| `scripts/`, `tests/cases/` | CI driver, floorplan and scan check and its bad input |
