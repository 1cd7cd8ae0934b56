# Mangawhai-ILD

Mangawhai-ILD is the two-thread x86-64 instruction length decoder and predecode
queue of a server core, built in ASAP7 for 900 MHz at the slow corner. Fetch
hands it 16-byte chunks of each thread's byte stream. Four hardened lane banks
find the length of an instruction at every byte and reduce the lengths to exit
maps, the top chains the exit maps into each chunk's entry offset, and a queue
of sixteen register-file macros keeps bytes, parity and start and end marks
until decode takes them as 32-byte windows. The current release is 1.3, which
gates the clock of every holding register group at its load enable. It keeps
the function and every cycle at the ports of release 1.2, and takes 34% less
logic power on the workload, in 9% fewer placed cells and a 9% smaller die.

The lane bank and the queue are signed off (SIGNOFF PASS, release bars
included). The top passes every check of the sign-off command but the static
IR drop item, which stays open for the reason given under the open items
below (SIGNOFF OPEN). The project's own check `make ir-top` stands in for it.

![Overview of the routed top of release 1.3, build V7: four lane banks in one row, the queue with its 16 register files along the south edge, and the top's own cells in the north strip, the center column, the middle channel and beside the queue](doc/images/ild_top_overview.png)

The routed top of release 1.3 (build V7), without wires or power straps, shows
the lane banks in blue, the queue in tan with its register files in brown,
and the top's own cells in red. The floorplan document shows it with its grid.

## Targets and results

Every figure comes from the release build V7 of commit `746c8ec`: one
`make signoff`, one `make release` and one `make handoff` from a fresh clone
on an empty build folder (record
[Release 1.3 build, run V7](runs/r_release_5.rst)), which rebuilt the layouts
of runs B24, Q31 and T32 byte for byte. The register file has an abstract
model with a typical view only, so every figure that includes the macros
(queue and top timing, power and IR drop) is an estimate. The figures of
earlier releases are in the [release notes](doc/release_notes.rst).

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock at SS, lane bank | 1.111 ns, setup and hold met | setup +18.6 ps, hold +9.0 ps (FF) | sign-off, PASS |
| Core clock at SS, queue | 1.111 ns | setup +18.6 ps, hold +11.0 ps (FF) | sign-off, PASS |
| Core clock at SS, top | 1.111 ns | setup +45.3 ps, hold +6.7 ps (FF) | sign-off |
| Flat timing, both levels, extracted | met at SS and FF, both modes | setup +14.7 ps (SS) and hold +9.4 ps (FF) in `func`, +225.5 and +9.4 ps in `shift` | `make flat-timing` |
| Latency, fetch to decode | at most 14 cycles | 14 at every seed 1 to 6, on RTL and at the routed netlists' ports | `make latency-seeds-rtl`, `make latency-seeds-routed` |
| Back-to-back chunks of a thread | carry updates in one cycle | 100 consecutive cycles accepted, none refused | `make latency-seeds-routed` |
| Decode throughput, both threads | at least 32 bytes a cycle | 32.00 | bench `workload` |
| Length-decode burst | at least 64 bytes a cycle | 64.00 | bench `workload` |
| Every port in every cycle against release 1.2 | equal | equal at the three levels, 12 tests at seeds 1 to 3 | `make shadow` |
| Utilization, lane bank | 62% | 62.6% placed, 65.8% routed | `make check-routed-placed` |
| Utilization, queue | 56% | 56.0% placed | `make check-routed-placed` |
| Channels between partitions | at most 10 um | 9.966 um (middle), 2.100 and 2.148 um (mates) | `make check-routed` |
| Scan chains | at most 400 flops | 264 bank, 226 queue, 351 top, every gate open in shift | placed check, `make scan-shift-routed` |
| SLVT share | at most 25% each level | 5.9% bank, 18.1% queue, 5.6% top | `make check-routed` |
| Static IR drop, partitions | 0.8% each | 0.25% bank, 0.54% queue | sign-off, PASS |
| Static IR drop, top | 1.2%, and 2% with a partition | sign-off 23.4% (one load a partition, open), own check 0.40% VDD and 0.53% VSS, and 0.94% and 1.06% with the queue | sign-off, `make ir-top` |
| DRC and LVS | clean | clean at every level (the kit has no antenna rules) | sign-off |
| Outline | at most 43,082.2 um2 top, 6,173.3 bank, 7,095.8 queue | 43,082 top, 6,173.2 bank, 7,095.8 queue | sign-off goals |
| Clock gates, bank / queue / top | (no target) | 43, 1 and 32, before layout copies them to groups of at most 32 registers | `make power-breakdown` |
| Cells, lane bank (limit, estimate) | 44,000 (22,000) | 19,976 synthesized, 24,139 placed | sign-off |
| Cells, queue | 40,000 (20,000) | 9,259 synthesized, 12,583 placed | sign-off |
| Cells, top's own logic | 24,000 (12,000) | 16,737 synthesized, 26,884 placed | sign-off |
| Cells, whole design | about 120,000 | 105,900 synthesized over all instances, 136,023 placed | `make cell-breakdown` (open) |
| Hold buffers at the top | fetch inputs not above release 1.2's | 5,150, of them 2,670 on the fetch inputs | `make hold-causes` (not met) |
| Clock insertion at SS and FF | not above release 1.2's | lane bank 169.4 and 105.1 ps, queue 123.3 and 77.5 ps | sign-off `clocks` |
| Power at TT, workload | logic power of the top with all partitions 15% below 69.6 mW | 45.9 mW, 34.0% below, with lane bank 8.16 mW, queue 106.64 mW and top with all partitions 145.61 mW in total | sign-off, `make power-breakdown` |
| Mutants caught, bank / queue / top | 26 of 30, 14 of 20 control | 29 and 19, 28 and 20, 27 and 19 at the top | sign-off |
| Coverage at the top | 90% lines and branches | 100% and 100%, four constant points excluded | sign-off, CI |

Run V7 was checked against the outline goals of release 1.2 (47,509.0 um2 for
the die and 7,005.7 um2 for a lane bank). The goals have since been brought
to the release 1.3 outline given in the table, which the measured outlines
meet.

## What is closed and what is open

These parts are closed:

- The specification, interface, review table, port budgets, bus table and
  integration notes.
- The RTL at full size, reopened for release 1.3's clock gating and frozen
  again with the outline. The reference model and the testbench are locked
  and unchanged since release 1.1.
- Every level, routed to GDS with its hand-off views. Every layout rebuilds
  byte for byte from the committed files.
- The full sign-off and the release bars of the lane bank and of the queue.
- Flat timing across both levels in both modes, the latency, scan shift and
  four-state checks, and every own check of the routed layouts, the budget
  table included. Every register file clock pin reaches the clock port
  through buffers and inverters alone (`make check-routed`).
- The lane banks, the queue and the top match release 1.2 at every port in
  every cycle of the bench (`make shadow`).
- The logic power of the top with every partition is 45.9 mW on the workload
  against 69.6 mW (`make power-breakdown`, record
  [Power breakdown by component, partition and register group](runs/power_breakdown_v13.rst)).

Open, each a row of `signoff/pending`:

- The top's static IR drop. The sign-off command gives each hardened
  partition its whole power as one load at the centre of its instance, so the
  queue's current enters the top's grid through a single via stack and reads
  23.4% on VDD and 14.0% on VSS (sign-off 1.6d, tried again in run V7). The
  project's own check (`make ir-top`) reads the same sign-off run, spreads
  each partition's current over the via landings on its supply pins and takes
  the register files at the specification's 1.2 mW. It gives 0.40% on VDD
  and 0.53% on VSS at the top, and 0.94% and 1.06% with the
  queue's own drop. Because of this row, the top's release bars fail.
- The design holds 105,900 cells over all instances as synthesized and
  136,023 placed, against the estimate of about 120,000. The lane bank's tail
  store keeps eight entries, because no bound below 8 is proved for it alone,
  `PREFIXES_PER_PASS` stays at 4 for throughput, and the top holds 5,150 hold
  buffers. The specification gives the planned size by level.

Not met: review row G2 asks that the fetch inputs need no more hold buffers
than release 1.2's 2,054. They take 2,670 (`make hold-causes`), because the
gated branches leave the top's tree less even and the narrower die shortens
the fetch paths. The partitions' insertion delays do stay below release
1.2's (record
[Clock gating of release 1.3](runs/r_power_gating.rst)).

The known weaknesses of release 1.3 (surviving mutants, the queue's removed
gate, the tail queue's bound, the budgets that the top's repair leaves to the
budget table, and what the comparisons and the sign-off's bench do not
exercise) are listed in the [release notes](doc/release_notes.rst), each with
its run record.

## Building and testing

CI runs `bash .ci/run`, which calls `make ci`: the sign-off design and bench
checks of every level, the mutants and coverage at the top, synthesis and
placement of the three levels, the equivalence check of the placed lane bank,
the floorplan check with its failing case, the scan shift and four-state reset
checks, the early sign-off of each placed level, the comparison of the lane
banks, the queue and the top with release 1.2 (`make shadow-ci`, the twelve
bench tests at seed 1), the store bounds (`make tail-bound`), the closed-exit
case (`make closed-exit`) and the failing cases of these checks, of the
register file clock trace and of the cell and power breakdowns. It prints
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
| `make cell-breakdown` | cells of a build by module, kind and layout cause (`BREAKDOWN_BUILD` names the build) |
| `make power-breakdown` | power of a build by level, component, module, register group and clock gate, with each group's load fraction on the workload, against release 1.2 (`POWER_BUILD` names the build) |
| `make clocks-ild_top` | the top's and the partitions' clock arrivals at SS and FF on the extracted layout, with the clock pin trims judged |
| `make shadow`, `make bank-shadow`, `make queue-shadow`, `make top-shadow`, `make tail-bound` | the three levels together, or one alone, against release 1.2 at every port and cycle at seeds 1 to 3, and the tail and rewrite store bounds |
| `make closed-exit` | the lane bank against release 1.2 on an open chunk whose exit must stay closed |
| `make equiv-mutants MUTANTS="NAME:LEVEL ..."` | equivalence proofs of surviving mutants, one verdict each |
| `make doc-figures` | copy the build's budget and bus tables and the routed top's picture into `doc/` |
| `make overview-picture-ild_top` | draw the README's picture from the routed top into `doc/images` |
| `make bench`, `make mutants`, `make early-LEVEL` | sign-off bench, mutant and early constraint checks |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, Yosys, KLayout with its
Python module, ImageMagick, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the steps each one runs.

## Documents

The [documents](doc/index.rst) are the [specification](doc/spec.rst), the
[interface](doc/interface.rst) (ports and registers), the
[design review](doc/design_review.rst), the [port budgets](doc/budgets.rst),
the [bus table](doc/bus_table.rst), the [floorplan](doc/floorplan.rst), the
[integration notes](doc/integration.rst) for the chip team and the
[release notes](doc/release_notes.rst). The run records are in `runs/`, listed
in [Runs](runs/runs.rst).
