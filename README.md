# Mangawhai-ILD

Mangawhai-ILD is the two-thread x86-64 instruction length decoder and predecode
queue of a server core, built in ASAP7 for 900 MHz at the slow corner. Fetch
hands it 16-byte chunks of each thread's byte stream. Four hardened lane banks
find the length of an instruction at every byte and reduce the lengths to exit
maps, the top chains the exit maps into each chunk's entry offset, and a queue
of sixteen register-file macros keeps bytes, parity and start and end marks
until decode takes them as 32-byte windows. The lane bank and the queue are
signed off (SIGNOFF PASS, release bars included). The top is not signed off by
the sign-off command: its static IR drop item stays open, because the command
puts each hardened partition's whole power at one point of the top's grid,
and the project's own check `make ir-top` stands in for it. Every other check
of the top passes (SIGNOFF OPEN).

![Routed top: four lane banks in one row, the center column, the queue along the south edge](doc/images/ild_top_routed.png)

## Targets and results

Every figure comes from the release build V4 of commit `7d95adb`: one
`make signoff`, one `make release` and one `make handoff` from a fresh clone
on an empty build folder (record `runs/r_release_3.rst`). The register file
has an abstract model with a typical view only, so every figure that
includes the macros (queue and top timing, power and IR drop) is an
estimate.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock at SS, lane bank | 1.111 ns, setup and hold met | setup +16.2 ps, hold +10.5 ps (FF) | sign-off, PASS |
| Core clock at SS, queue | 1.111 ns | setup +16.0 ps, hold +12.8 ps (FF) | sign-off, PASS |
| Core clock at SS, top | 1.111 ns | setup +15.7 ps, hold +11.2 ps (FF) | sign-off |
| Flat timing, both levels, extracted | met at SS and FF, both modes | setup +9.7 ps (SS), hold +11.0 ps (FF); shift +180.7 and +11.0 ps | `make flat-timing` |
| Latency, fetch to decode | at most 14 cycles | 14 at every seed 1 to 6, on RTL and at the routed netlists' ports | `make latency-seeds-rtl`, `make latency-seeds-routed` |
| Back-to-back chunks of a thread | carry updates in one cycle | 52 and 53 consecutive cycles accepted, none refused | `make latency-seeds-routed` |
| Decode throughput, both threads | at least 32 bytes a cycle | 32.00 | bench `workload` |
| Length-decode burst | at least 64 bytes a cycle | 64.00 | bench `workload` |
| Utilization, lane bank | 62% | 61.6% placed (64.1% routed) | `make check-routed-placed` |
| Utilization, queue | 56% | 55.9% placed (60.2% routed) | `make check-routed-placed` |
| Channels between partitions | at most 10 um | 9.966 um (middle), 2.112 um (mates) | `make check-routed` |
| Scan chains | at most 400 flops | 377 bank, 226 queue, 351 top | placed check, `make scan-shift-routed` |
| SLVT share | at most 25% each level | 2.3% bank, 5.9% queue, 9.8% top | `make check-routed` |
| Static IR drop, partitions | 0.8% each | 0.29% bank, 0.54% queue | sign-off, PASS |
| Static IR drop, top | 1.2%, and 2% with a partition | sign-off 26.2% (one load a partition, open); own check 0.71% VDD and 0.85% VSS, 1.25% and 1.36% with the queue | sign-off, `make ir-top` |
| DRC and LVS | clean | clean at every level (the kit has no antenna rules) | sign-off |
| Outline | 59,630.2 um2 top, 9,343.2 bank, 7,095.8 queue | equal to each | sign-off goals |
| Cells, lane bank (limit, estimate) | 44,000 (22,000) | 30,936 synthesized, 36,047 placed | sign-off |
| Cells, queue | 40,000 (20,000) | 8,509 synthesized, 13,444 placed | sign-off |
| Cells, top's own logic | 24,000 (12,000) | 18,010 synthesized, 35,182 placed | sign-off |
| Cells, whole design | about 120,000 | 150,155 synthesized over all instances, 192,814 placed | sign-off (open) |
| Hold buffers at the top | (no target) | 5,846, of them 4,639 on the fetch inputs (4,448 in run V2, 6,342 before the clock tree fix, run T6) | `make hold-causes` |
| Mutants caught, bank / queue / top | 26 of 30, 14 of 20 control | 29 and 20, 28 and 20, 27 and 19 at the top | sign-off |
| Coverage at the top | 90% lines and branches | 100% and 100%, four constant points excluded | sign-off, CI |

## What is closed and what is open

Closed: the specification, interface, review table, port budgets, bus table
and integration notes in `doc/`; the RTL at full size (frozen at `49e9a4f`);
the reference model and the testbench; every level routed to GDS with its
hand-off views; the full sign-off and the release bars of the lane bank and
of the queue; flat timing across both levels in both modes; the latency,
scan shift and four-state checks; and every own check of the routed
layouts, the budget table included. Every layout rebuilds byte for byte from
the committed files (runs B19, Q20 and T22 against V3 and V4). Each
partition's synthesis, layout, sign-off and hand-off read the same port
budgets (`constraints/LEVEL.func.sdc`), the lane bank meets its `scan_in`
hold budget of -55 ps at every instance in both modes, and the top, repaired
from its global route on against views that stand at the partitions'
budgets, keeps every budget with a margin of 0 ps or more (`make
budget-table`).

Open, each a row of `signoff/pending`:

- The top's static IR drop. The sign-off command gives each hardened
  partition its whole power as one load at the centre of its instance, so the
  queue's current enters the top's grid through a single via stack and reads
  26.2% (sign-off 1.6d, tried again in run V4). The project's own check
  (`make ir-top`) reads the same sign-off run, spreads each partition's
  current over the via landings on its supply pins and takes the register
  files at the specification's 1.2 mW. It gives 0.71% on VDD and 0.85% on
  VSS at the top, and 1.25% and 1.36% with the queue's own drop. The same check reproduces the sign-off's figure when it
  puts the loads back at the centres. Because of this row, the top's release
  bars fail.
- The design holds 150,155 cells over all instances as synthesized and 192,814 placed, against the estimate of about 120,000. The
  lane bank's tail and rewrite queues are eight entries deep so that they can
  never overflow, and `PREFIXES_PER_PASS` stays at 4 for throughput (review
  rows R17 and R18).

Known weaknesses, each in its run record: surviving mutants that no case
at the ports catches (lane bank 17, queue 1 and 28, and at the top 19 (the queue's 28), 22 (of the same kind as the bank's 17), 27 and 101, each judged by reasoning, and queue 1 by a proof that did not decide, `runs/r_mutants_closure.rst`); the
tail-stop case checks only a lower bound on the latency behind a tail,
because the specification does not state whether a tail still counts as
outstanding in the cycle after it resolves; the top's clock balance on the
global routes can clock a fetch capture gate ahead of its enable when the
partitions' views change (run T16, `runs/r_top_hold.rst`), the fetch
inputs still need about four hold buffers each, and the top's hold buffer
count moves by up to a third between rebuilds on equivalent partitions
(4,448 to 5,846 in runs T15 to T22, `runs/r_budget_views.rst`); the flow
repairs the top against the partitions' input budgets and their outputs'
setup budgets, and leaves their output hold budgets to `make budget-table`;
the queue's timing view lacks the carry-to-sum arcs of its full adders and
reads up to 8.9 ps more setup at `bank_wr_*` than the queue itself; the
sign-off's bench runs seed 1 only; the DRC deck samples the die in windows
(36 of 100 in the lane bank, 36 of 90 in the queue, 129 of 645 in the top); the comment on the lane bank's `scan_in` hold budget in its
constraints still gives the delivery of the top of run T15 (42 ps before the
reference at SS, 26 ps at FF), not that of run T22, which the budget document
gives (budgets unchanged; a change of the comment would rebuild the layout).

## Building and testing

CI runs `bash .ci/run`, which calls `make ci`: the sign-off design and bench
checks of every level, the mutants and coverage at the top, synthesis and
placement of the three levels, the equivalence check of the placed lane bank,
the floorplan check with its failing case, the scan shift and four-state reset
checks, and the early sign-off of each placed level. It prints
`N passed, N failed` last.

| Command | What it does |
|---|---|
| `make synth-LEVEL`, `make place-LEVEL` | synthesis, and floorplan, scan and placement with placed checks |
| `make layout-LEVEL` | one level from synthesis to GDS, views and picture, at the recorded thread counts |
| `make signoff` | every level from synthesis to GDS, every sign-off run and every own check, then the hand-off views |
| `make release` | the release bars (`signoff run --release`) of every level on the layouts that `make signoff` left |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, scan chain order and each mode's constraints of every level, into `build/handoff/LEVEL` |
| `make flat-timing`, `make bus-tracks` | flat timing of the routed top and the bus table's figures |
| `make port-timing budget-table`, `make views-timing` | each partition budget against flat timing, and the top on the partitions' views |
| `make check-routed`, `make check-routed-placed`, `make latency-seeds-routed`, `make hold-causes`, `make ir-top` | own checks of the routed layouts |
| `make doc-figures` | copy the build's budget and bus tables and the routed top's picture into `doc/` |
| `make bench`, `make mutants`, `make early-LEVEL` | sign-off bench, mutant and early constraint checks |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, Yosys and KLayout, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the steps each one runs.

## Release 1.1

Release 1.1 is commit `7d95adb`, tagged `v1.1`. Its build (run V4) took
64 minutes for `make signoff` and 52 minutes for `make release` on 15 cores,
then `make handoff`, from a fresh clone, and left the checkout unchanged.
The lane bank and the queue give SIGNOFF PASS, release bars included, on
layouts built with the budgets they are signed off and handed off against.
The top gives SIGNOFF OPEN with the static drop item alone open, and its
release run ends SIGNOFF FAIL on that item. Every own check passes,
`make budget-table` included: from its global route on, the top is repaired
on views that stand at the partitions' budgets, and the queue's `scan_out`
setup budget is 380 ps (runs T18 to T22). Against release 1.0, setup at SS
is +16.2, +16.0 and +15.7 ps (lane bank, queue, top; +14.4, +14.4 and
+14.6 ps), and the top holds 5,846 hold buffers (about 4,500 in release
1.0).

Two earlier builds of release 1.1 did not pass. Run V2 (commit `8c1b68a`,
tagged `v1.1-rc1`) failed `make budget-table` on three queue budgets, and
run V3 (commit `d5ed176`) failed the top's record check, because the repair
against the budgets had moved its setup slack from +51.5 to +15.7 ps
(`runs/r_release_2.rst`, `runs/r_release_3.rst`).

## Release 1.0

Release 1.0 is commit `e16efc0`, tagged `v1.0`. Its build (run V1) took
108 minutes for `make signoff` on 15 cores, with the release bars run
beside it. Setup at SS was +14.4, +14.4 and +14.6 ps and hold at FF +10.1,
+12.7 and +10.6 ps (lane bank, queue, top), on partitions built with
earlier, kinder budgets than their sign-off's. The lane bank and the queue
pass the release bars. The top's release run ends SIGNOFF FAIL on the static
drop item alone. The hand-off views of every level are written by
`make handoff` and are not committed.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers),
`doc/design_review.rst` (review table), `doc/budgets.rst` (port budgets),
`doc/bus_table.rst` (bus table), `doc/floorplan.rst`, `doc/integration.rst`
(notes for the chip team), and `runs/` for the run records.
