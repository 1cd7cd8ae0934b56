# Mangawhai-ILD

Mangawhai-ILD is the two-thread x86-64 instruction length decoder and predecode
queue of a server core, built in ASAP7 for 900 MHz at the slow corner. Fetch
hands it 16-byte chunks of each thread's byte stream. Four hardened lane banks
find the length of an instruction at every byte and reduce the lengths to exit
maps, the top chains the exit maps into each chunk's entry offset, and a queue
of sixteen register-file macros keeps bytes, parity and start and end marks
until decode takes them as 32-byte windows. Every level is routed to GDS. The
lane bank and the queue are signed off. The top is not signed off: its static
IR drop item stays open as a limitation of the sign-off command, with the
project's own check standing in (see below and `signoff/pending`).

![Routed top: four lane banks in one row, the center column, the queue along the south edge](doc/images/ild_top_routed.png)

## Targets and results

Figures come from commit `ae5e116` and the runs named, which `runs/runs.rst`
lists. The register file has an abstract model with a typical view only, so
every figure that includes the macros (queue and top timing, power and IR drop)
is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, lane bank | 1.111 ns, setup and hold met | setup +2.9 ps, hold +10.1 ps (FF) | B13, full sign-off, PASS |
| Core clock at SS, queue | 1.111 ns | setup +14.4 ps, hold +12.7 ps (FF) | Q9, full sign-off, PASS |
| Core clock at SS, top | 1.111 ns | setup +14.6 ps, hold +10.6 ps (FF) | T4, full sign-off |
| Flat timing, both levels, extracted | met at SS and FF, both modes | setup +7.7 ps (SS), hold +10.9 ps (FF); shift +180.5 and +10.9 ps | F2 |
| Latency, fetch to decode | at most 14 cycles | 14, at the routed netlists' ports | bench `latency`, `make latency-routed` |
| Back-to-back chunks of a thread | carry updates in one cycle | 100 consecutive pairs accepted, none refused | `make latency-routed` |
| Decode throughput, both threads | at least 32 bytes a cycle | 32.00 | bench `workload` |
| Length-decode burst | at least 64 bytes a cycle | 64.00 | bench `workload` |
| Utilization, lane bank | 62% | 61.8% placed (63.5% routed) | `make check-routed-placed` |
| Utilization, queue | 56% | 55.8% placed (60.1% routed) | `make check-routed-placed` |
| Channels between partitions | at most 10 um | 9.966 um (middle), 2.112 um (mates) | `make check-routed` |
| Scan chains | at most 400 flops | 377 bank, 226 queue, 351 top | placed check, scan shift check |
| SLVT share | at most 25% each level | 4.4% bank, 17.0% queue, 7.8% top | `make check-routed` |
| Static IR drop, partitions | 0.8% each | 0.28% bank, 0.54% queue | B13, Q9 |
| Static IR drop, top | 1.2%, and 2% with a partition | sign-off 26.2% (single load, open); own check 0.77%, 1.28% with the queue | T4, `make ir-top` run 2 |
| DRC and LVS | clean | clean at every level (the kit has no antenna rules) | B13, Q9, T4 |
| Cells (limit, estimate) | 44,000 (22,000) a bank | 31,086 | B13 |
| Cells, queue | 40,000 (20,000) | 8,704 | Q9 |
| Cells, top's own logic | 24,000 (12,000) | 18,010 | T4 sign-off |
| Placed cells, whole design | about 120,000 | 150,950 | T4 sign-off |
| Mutants caught, top / bank / queue | 26 of 30, 14 of 20 control | 27 and 19, 29 and 20, 28 and 20 | sign-off mutants |
| Coverage at the top | 90% lines and branches | 100% and 100%, two constant arms excluded | CI |

## RTL freeze and outline

The RTL is frozen at commit `49e9a4f`. From then on an RTL change needs a
reason from a report, a review row or a failing test. The die is 422.28 x
141.21 um (59,630 um2). The four lane banks are 96.66 x 96.66 um each, in one
row at y = 35.37 um, and the queue is 292.008 x 24.30 um at x = 65.136 um
along the south edge. The specification, section Floorplan, gives every
partition's position.

## What is closed and what is open

Closed: the specification, interface, review table, budgets and bus table in
`doc/`; the RTL at full size; the reference model and the testbench; every
level routed to GDS with its hand-off views; the full sign-off of the lane bank
and of the queue (SIGNOFF PASS); flat timing across both levels in both modes;
the scan shift and four-state checks; and the own checks of the routed layouts.

Open (each item stands in `signoff/pending`):

- The top's static IR drop. The sign-off command gives each hardened partition
  its whole power as one load at the centre of its instance, so the queue's
  current enters the top's grid through a single via stack and reads 26.2%. It
  also counts each register file at its abstract Liberty's power plus the
  specification's 1.2 mW, instead of 1.2 mW. The project's own check
  (`make ir-top`) spreads each partition's current over the via landings on
  its supply pins and takes the register files at 1.2 mW. It gives 0.71% on
  VDD and 0.77% on VSS at the top, and 1.25% and 1.28% with the queue's own
  drop. The same check reproduces the sign-off's 183 mV when it puts the
  loads back at the centres.
- The design is about 26% over the placed-cell estimate. The lane bank's
  tail and rewrite queues are eight entries deep so that they can never
  overflow (review row R17 and `runs/size_report.rst` give the figures).
- `PREFIXES_PER_PASS` stays at 4, not at 2 as the sizing rule would pick:
  at 2 the workload gives 29.9 bytes a cycle to decode, under the required 32
  (review row R18).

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
| `make gds-ild_lane_bank`, `make gds-ild_queue` | clock tree, routing, GDS, views and picture of a partition |
| `make place-views-ild_top`, `make gds-ild_top` | the top on the partitions' routed views, to the merged GDS |
| `make signoff-LEVEL` | full sign-off of a routed level |
| `make signoff` | every level from synthesis to GDS, every sign-off run and every own check |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of each level |
| `make flat-timing`, `make bus-tracks` | flat timing of the routed top and the bus table's figures |
| `make check-routed`, `make check-routed-placed`, `make latency-routed`, `make ir-top` | own checks of the routed layouts |
| `make bench`, `make mutants`, `make early-LEVEL` | sign-off bench, mutant and early constraint checks |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, Yosys and KLayout, and
the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, which also says which tool runs each step.

## Documents

`doc/spec.rst` (specification), `doc/interface.rst` (ports and registers),
`doc/design_review.rst` (review table), `doc/budgets.rst` (port budgets),
`doc/bus_table.rst` (bus table), `doc/floorplan.rst`, `doc/integration.rst`,
and `runs/` for the run records.
