# Mangawhai-ILD

Mangawhai-ILD is the two-thread x86-64 instruction length decoder and predecode
queue of a server core, built in ASAP7 for 900 MHz at the slow corner. Fetch
hands it 16-byte chunks of each thread's byte stream. Four hardened lane banks
find the length of an instruction at every byte and reduce the lengths to exit
maps, the top chains the exit maps into each chunk's entry offset, and a queue
of sixteen register-file macros keeps bytes, parity and start and end marks
until decode takes them as 32-byte windows. The current release is 1.4. It
keeps the RTL, the function and every clock gate of release 1.3 and takes
most of the hold buffers out of the layout: 6,520 over all instances against
13,682, in 128,056 placed cells against 136,023.

The lane bank and the queue are signed off (SIGNOFF PASS, release bars
included). The top passes every check of the sign-off command but the static
IR drop item, which stays open for the reason given under the open items
below (SIGNOFF OPEN). The project's own check `make ir-top` stands in for it.

![Overview of the routed top of release 1.4, build V8: four lane banks in one row, the queue with its 16 register files along the south edge, and the top's own cells in the north strip, the center column, the middle channel and beside the queue](doc/images/ild_top_overview.png)

The routed top of release 1.4 (build V8), without wires or power straps, shows
the lane banks in blue, the queue in tan with its register files in brown,
and the top's own cells in red. The floorplan document shows it with its grid.

## Targets and results

Every figure comes from the release build V8 of commit `d5f2c55`: one
`make signoff`, one `make release` and one `make handoff` from a fresh clone
on an empty build folder (record
[Release 1.4 build, run V8](runs/r_release_6.rst)), which rebuilt the layouts
of runs B33, Q35 and T39 byte for byte. The register file has an abstract
model with a typical view only, so every figure that includes the macros
(queue and top timing, power and IR drop) is an estimate. The figures of
earlier releases are in the [release notes](doc/release_notes.rst).

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock at SS, lane bank | 1.111 ns, setup and hold met | setup +12.0 ps, hold +11.5 ps (FF) | sign-off, PASS |
| Core clock at SS, queue | 1.111 ns | setup +18.9 ps, hold +12.7 ps (FF) | sign-off, PASS |
| Core clock at SS, top | 1.111 ns | setup +49.0 ps, hold +12.4 ps (FF) | sign-off |
| Flat timing, both levels, extracted | met at SS and FF, both modes | setup +19.9 ps (SS) and hold +11.4 ps (FF) in `func`, +193.0 and +11.4 ps in `shift` | `make flat-timing` |
| Port budgets against flat timing | no budget kinder than flat timing | least margin +3.9 ps (the banks' registered outputs, hold) | `make budget-table` |
| Latency, fetch to decode | at most 14 cycles | 14 at every seed 1 to 6, on RTL and at the routed netlists' ports | `make latency-seeds-rtl`, `make latency-seeds-routed` |
| Back-to-back chunks of a thread | carry updates in one cycle | 100 consecutive cycles accepted, none refused | `make latency-seeds-routed` |
| Decode throughput, both threads | at least 32 bytes a cycle | 32.00 | bench `workload` |
| Length-decode burst | at least 64 bytes a cycle | 64.00 | bench `workload` |
| RTL and cycles at the ports | release 1.3's | `rtl/` unchanged since `v1.3`; each routed netlist proved equal to its RTL | `git diff v1.3 -- rtl`, sign-off `equiv` |
| Hold buffers, lane bank | at most 956 | 742, 86 of them on scan shift paths | `make hold-causes` |
| Hold buffers, queue | at most 1,084 | 943 | `make hold-causes` |
| Hold buffers, top | at most 2,808, of them at most 2,054 on the fetch inputs | 2,609, of them 1,973 on the fetch inputs | `make hold-causes` |
| Hold margin of the flow | derived by level | lane bank 12 ps, queue 16 ps, top 12 ps (7 ps in the routed repair) | `make hold-margin-LEVEL` |
| Clock skew at SS | at most release 1.2's (lane bank 8.5 ps, queue 19.1 ps) | lane bank 22.9 ps, queue 24.0 ps (not met) | sign-off `clocks` |
| Clock insertion at SS and FF | at most release 1.3's (lane bank 169.4 and 105.1 ps, queue 123.3 and 77.5 ps) | lane bank 169.5 and 105.2 ps, queue 124.1 and 78.4 ps (not met) | sign-off `clocks` |
| Utilization, lane bank | 62% | 62.6% placed, 63.6% routed | `make check-routed-placed` |
| Utilization, queue | 56% | 56.0% placed | `make check-routed-placed` |
| Channels between partitions | at most 10 um | 9.966 um (middle), 2.100 and 2.148 um (mates) | `make check-routed` |
| Scan chains | at most 400 flops | 264 bank, 226 queue, 351 top, stitched again by clock leaf after the tree | `make check-routed`, `make scan-shift-routed` |
| SLVT share | at most 25% each level | 5.8% bank, 18.2% queue, 6.5% top | `make check-routed` |
| Static IR drop, partitions | 0.8% each | 0.24% bank, 0.54% queue | sign-off, PASS |
| Static IR drop, top | 1.2%, and 2% with a partition | sign-off 23.4% (one load a partition, open), own check 0.43% VDD and 0.53% VSS, and 0.97% and 1.07% with the queue | sign-off, `make ir-top` |
| DRC and LVS | clean | clean at every level (the kit has no antenna rules) | sign-off |
| Outline | at most 43,082.2 um2 top, 6,173.3 bank, 7,095.8 queue | 43,082 top, 6,173.2 bank, 7,095.8 queue | sign-off goals |
| Cells, lane bank (limit, estimate) | 44,000 (22,000) | 19,976 synthesized, 22,849 placed | sign-off |
| Cells, queue | 40,000 (20,000) | 9,259 synthesized, 12,530 placed | sign-off |
| Cells, top's own logic | 24,000 (12,000) | 16,737 synthesized, 24,130 placed | sign-off |
| Cells, whole design | about 120,000; at most 130,057 placed for this release | 105,900 synthesized over all instances, 128,056 placed | `make cell-breakdown` |
| Power at TT, workload | logic power of the top with all partitions at most release 1.3's 45.92 mW | 44.97 mW, with lane bank 8.10 mW, queue 106.64 mW and top with all partitions 144.66 mW in total | sign-off, `make power-breakdown` |
| Mutants caught, bank / queue / top | 26 of 30, 14 of 20 control | 29 and 19, 28 and 20, 27 and 19 at the top | sign-off |
| Coverage at the top | 90% lines and branches | 100% and 100%, four constant points excluded | sign-off, CI |

## What is closed and what is open

These parts are closed:

- The specification, interface, review table, port budgets, bus table and
  integration notes.
- The RTL at full size, frozen since release 1.3. The reference model and the
  testbench are locked and unchanged since release 1.1.
- Every level, routed to GDS with its hand-off views. Every layout rebuilds
  byte for byte from the committed files.
- The full sign-off and the release bars of the lane bank and of the queue.
- Flat timing across both levels in both modes, the latency, scan shift and
  four-state checks, and every own check of the routed layouts, the budget
  table included.
- The hold recovery of release 1.4: every hold buffer target is met, with the
  chains stitched again by clock leaf, delay cells in hold repair and each
  level's hold margin derived (record
  [Hold recovery of release 1.4](runs/r_hold_recovery.rst)).
- The logic power of the top with every partition is 44.97 mW on the
  workload, against release 1.3's 45.92 mW (record
  [Power breakdown](runs/power_breakdown_v14.rst)).
- The top's carry entry survivor of release 1.3 is killed at the top's ports
  by a directed case in CI (`make carry-entry`).

Open, each a row of `signoff/pending`:

- The top's static IR drop. The sign-off command gives each hardened
  partition its whole power as one load at the centre of its instance, so the
  queue's current enters the top's grid through a single via stack and reads
  23.4% on VDD and 14.0% on VSS (sign-off 1.6d, tried again in run V8). The
  project's own check (`make ir-top`) reads the same sign-off run, spreads
  each partition's current over the via landings on its supply pins and takes
  the register files at the specification's 1.2 mW. It gives 0.43% on VDD
  and 0.53% on VSS at the top, and 0.97% and 1.07% with the queue's own drop.
  Because of this row, the top's release bars fail.
- The design holds 105,900 cells over all instances as synthesized and
  128,056 placed, against the estimate of about 120,000. The lane bank's tail
  store keeps eight entries, because no bound below 8 is proved for it alone,
  `PREFIXES_PER_PASS` stays at 4 for throughput, and the levels hold 6,520
  hold buffers. The specification gives the planned size by level.

Not met: the partitions' clock skew at SS stays above release 1.2's (lane
bank 22.9 ps against 8.5 ps, queue 24.0 ps against 19.1 ps), and their
insertion delay is 0.1 ps (lane bank) and 0.8 to 0.9 ps (queue) above release
1.3's. A bound on the lane bank's tree brought its skew to 13.2 ps and its
insertion delay under release 1.3's, but cost 0.3 mW of clock power in each
bank and would have put the logic power over release 1.3's; the other tree
levers tried made the skew worse (record
[Hold recovery of release 1.4](runs/r_hold_recovery.rst)).

The known weaknesses (surviving mutants, undecided proofs, the tail queue's
bound, and what the comparisons and the sign-off's bench do not exercise) are
listed in the [release notes](doc/release_notes.rst), each with its run
record.

## Building and testing

CI runs `bash .ci/run`, which calls `make ci`: the sign-off design and bench
checks of every level, the mutants and coverage at the top, synthesis and
placement of the three levels, the equivalence check of the placed lane bank,
the floorplan check with its failing case, the scan shift and four-state reset
checks, the early sign-off of each placed level, the comparison of the lane
banks, the queue and the top with release 1.2 (`make shadow-ci`, the twelve
bench tests at seed 1), the store bounds (`make tail-bound`), the closed-exit
case (`make closed-exit`), the carry entry case (`make carry-entry`) and the
failing cases of these checks, of the routed checks, of the hold cause and
hold margin readers and of the cell and power breakdowns. It prints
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
| `make check-routed`, `make check-routed-placed`, `make latency-seeds-routed`, `make ir-top` | own checks of the routed layouts, the chains of the clock tree stage included |
| `make hold-causes`, `make hold-causes-LEVEL` | each level's hold buffers by the cause of the path each one pads, with the hold its endpoints need at FF, and each fetch bit's setup room for a delay cell |
| `make hold-margin-LEVEL` | the hold that the last repair stage estimates against the sign-off's extraction, by endpoint class, and the margin it gives |
| `make clock-skew` | the clock arrivals at every level's flops at SS and FF (`SKEW_BUILD` names the build) |
| `make cell-breakdown` | cells of a build by module, kind and layout cause (`BREAKDOWN_BUILD` names the build) |
| `make power-breakdown` | power of a build by level, component, module, register group and clock gate, with each group's load fraction on the workload, against release 1.2 (`POWER_BUILD` names the build) |
| `make clocks-ild_top` | the top's and the partitions' clock arrivals at SS and FF on the extracted layout, with the clock pin trims judged |
| `make shadow`, `make bank-shadow`, `make queue-shadow`, `make top-shadow`, `make tail-bound` | the three levels together, or one alone, against release 1.2 at every port and cycle at seeds 1 to 3, and the tail and rewrite store bounds |
| `make closed-exit`, `make carry-entry` | the lane bank against release 1.2 on an open chunk whose exit must stay closed, and the top on a thread 1 carry from entry 1 with a prefix at byte 2 |
| `make equiv-mutants MUTANTS="NAME:LEVEL ..."` | equivalence proofs of surviving mutants, one verdict each |
| `make eco-own-checks` | the own checks of the routed layouts on release 1.5's ECO'd top, one after the other, each into a build folder of its own (`eco/checks.mk`) |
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
