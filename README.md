# Mangawhai-ILD

Mangawhai-ILD is the two-thread x86-64 instruction length decoder and predecode
queue of a server core, built in ASAP7 for 900 MHz at the slow corner. Fetch
hands it 16-byte chunks of each thread's byte stream. Four hardened lane banks
find the length of an instruction at every byte and reduce the lengths to exit
maps, the top chains the exit maps into each chunk's entry offset, and a queue
of sixteen register-file macros keeps bytes, parity and start and end marks
until decode takes them as 32-byte windows. The design is not signed off yet:
the open items are listed below and in `signoff/pending`.

![Placed top: four lane banks in one row, the center column, the queue along the south edge](doc/images/ild_top_placed.png)

## Targets and results

Figures come from commit `2ffa1d5` and the runs named; the runs table is
`runs/runs.rst`. Timing at placement uses ideal clocks and estimated wires.
The SRAM model has a typical view only, so every figure that includes the
macros (queue and top timing, power) is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane bank | 1.111 ns, setup and hold met | setup +2.9 ps, hold +10.1 ps (extracted, routed) | B12, full sign-off |
| Core clock at SS, queue | 1.111 ns | WNS +45 ps (placed) | P4 |
| Core clock at SS, top | 1.111 ns | WNS +8 ps (placed) | P4 |
| Latency, fetch to decode | at most 14 cycles | 14 | bench `latency` |
| Decode throughput, both threads | at least 32 bytes a cycle | 32.00 | bench `workload` |
| Length-decode burst | at least 64 bytes a cycle | 64.00 | bench `workload` |
| Utilization, lane bank | 62% | 61.8% placed, 63.5% routed | P3, B12 |
| Utilization, queue | 56% | 56.6% | P4 |
| Channels between partitions | at most 10 um | 9.97 um (middle), 2.11 um (mates) | P4 |
| Scan chains | at most 400 flops | 377 bank, 226 queue, 351 top | P4, scan shift check |
| SLVT share | at most 25% each level | 2.9% bank, 20.9% queue, 3.3% top | P4 |
| Static IR drop, lane bank | 0.8% share | 0.29% | B12 |
| Global route, queue | no overflow | 35,952 tracks over | Q6 |
| Cells (limit, estimate) | 44,000 (22,000) a bank | 30,687 | S1 |
| Cells, queue | 40,000 (20,000) | 8,720 | S1 |
| Cells, top's own logic | 24,000 (12,000) | 17,982 | S1 |
| Placed cells, whole design | about 120,000 | 151,058 | S1 |
| Mutants caught at the top | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | CI |
| Coverage at the top | 90% lines and branches | 100% lines, 99.5% branches | sign-off coverage |

## What is closed and what is open

Closed: the specification, interface and review table in `doc/`; the whole
RTL at full size; the reference model and the twelve-run testbench, which pass
on seeds 1 to 6; every level synthesized and placed on its floorplan within
the slack target; the lane bank routed to GDS with timing, routing, DRC, LVS
and IR drop passing its full sign-off run.

Open (each item stands in `signoff/pending` with its figure):

- The queue's clock tree closes, but its global route overflows: the strip
  is 19.98 um high and its macros fill 16.8 um of it, so no rows are left
  beside them (run Q6). The floorplan must be redrawn before the queue and
  then the top can be routed. A trial with a strip 5.4 um taller routed with
  no DRC violation but missed the queue's IR-drop share (0.85% against 0.8%).
- The top is placed but not routed, so its clock tree, hold, IR drop, DRC and
  LVS are not run, and the flat timing across both levels and the bus table
  are not written yet.
- The lane bank's full sign-off failed gate-level simulation (the bench's
  resets had no falling edge before the first clock edge from a random
  start, now fixed in the bench), its own mutant draw (22 of 30 caught before
  the latest tests) and the record check. The queue's own draw caught 25 of
  30. Neither has been re-run since.
- The design is about 26% over the placed-cell estimate. The lane bank's
  tail and rewrite queues are eight entries deep so that they can never
  overflow (review row R17 and `runs/size_report.rst` give the figures).
- `PREFIXES_PER_PASS` stays at 4, not at 2 as the sizing rule would pick:
  at 2 the workload gives 29.9 bytes a cycle to decode, under the required 32
  (review row R18).

## Building and testing

CI runs `bash .ci/run`, which calls `make ci`: the sign-off design and bench
checks of every level, the mutants at the top, synthesis and placement of the
three levels, the equivalence check of the placed lane bank, the floorplan
check with its failing case, the scan shift and four-state reset checks, and
the early sign-off of each placed level. It prints `N passed, N failed` last.

| Command | What it does |
|---|---|
| `make synth-LEVEL` | synthesis of `ild_lane_bank`, `ild_queue` or `ild_top` |
| `make place-LEVEL` | floorplan, power grid, scan and placement, with placed checks |
| `make route-ild_lane_bank`, `make gds-ild_lane_bank` | clock tree, routing, GDS and views of the lane bank |
| `make signoff-ild_lane_bank` | full sign-off of the routed lane bank |
| `make bench`, `make early-LEVEL` | sign-off bench and early constraint checks |
| `make check-floorplan`, `make scan-shift`, `make xstate-top` | the project's own checks |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, Yosys and KLayout, and
the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, which also says which tool runs each step.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers),
`doc/design_review.rst` (review table), `doc/budgets.rst` (port budgets),
`doc/floorplan.rst`, `doc/integration.rst`, and `runs/` for the run records.
