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
of the top passes (SIGNOFF OPEN). Release 1.3 gates the clock of every
holding register group at its load enable, with the same function and every
cycle at the ports of release 1.2, and takes 34% less logic power on the
workload, in 9% fewer placed cells and a 9% smaller die.

![Routed top: four lane banks in one row, the center column, the queue along the south edge](doc/images/ild_top_routed.png)

## Targets and results

Every figure comes from the release build V7 of commit `746c8ec`: one
`make signoff`, one `make release` and one `make handoff` from a fresh clone
on an empty build folder (record `runs/r_release_5.rst`), which rebuilt the
layouts of runs B24, Q31 and T32 byte for byte. Release 1.2's figure (run V6)
stands in brackets where it moved. The register file has an abstract model
with a typical view only, so every figure that includes the macros (queue and
top timing, power and IR drop) is an estimate.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock at SS, lane bank | 1.111 ns, setup and hold met | setup +18.6 ps, hold +9.0 ps (FF) (+21.4, +9.0) | sign-off, PASS |
| Core clock at SS, queue | 1.111 ns | setup +18.6 ps, hold +11.0 ps (FF) (+21.6, +11.5) | sign-off, PASS |
| Core clock at SS, top | 1.111 ns | setup +45.3 ps, hold +6.7 ps (FF) (+30.8, +10.3) | sign-off |
| Flat timing, both levels, extracted | met at SS and FF, both modes | setup +14.7 ps (SS), hold +9.4 ps (FF); shift +225.5 and +9.4 ps (+21.3, +10.3; +179.1, +10.3) | `make flat-timing` |
| Latency, fetch to decode | at most 14 cycles | 14 at every seed 1 to 6, on RTL and at the routed netlists' ports | `make latency-seeds-rtl`, `make latency-seeds-routed` |
| Back-to-back chunks of a thread | carry updates in one cycle | 100 consecutive cycles accepted, none refused | `make latency-seeds-routed` |
| Decode throughput, both threads | at least 32 bytes a cycle | 32.00 | bench `workload` |
| Length-decode burst | at least 64 bytes a cycle | 64.00 | bench `workload` |
| Every port in every cycle against release 1.2 | equal | equal at the three levels, 12 tests at seeds 1 to 3 | `make shadow` |
| Utilization, lane bank | 62% | 62.6% placed (65.8% routed) | `make check-routed-placed` |
| Utilization, queue | 56% | 56.0% placed | `make check-routed-placed` |
| Channels between partitions | at most 10 um | 9.966 um (middle), 2.100 and 2.148 um (mates) | `make check-routed` |
| Scan chains | at most 400 flops | 264 bank, 226 queue, 351 top, every gate open in shift | placed check, `make scan-shift-routed` |
| SLVT share | at most 25% each level | 5.9% bank, 18.1% queue, 5.6% top (2.9%, 15.3%, 5.7%) | `make check-routed` |
| Static IR drop, partitions | 0.8% each | 0.25% bank, 0.54% queue | sign-off, PASS |
| Static IR drop, top | 1.2%, and 2% with a partition | sign-off 23.4% (one load a partition, open); own check 0.40% VDD and 0.53% VSS, 0.94% and 1.06% with the queue (0.47%, 0.57%; 1.01%, 1.08%) | sign-off, `make ir-top` |
| DRC and LVS | clean | clean at every level (the kit has no antenna rules) | sign-off |
| Outline | at most 47,509.0 um2 top, 7,005.7 bank, 7,095.8 queue | 43,082 top, 6,173.2 bank, 7,095.8 queue | sign-off goals |
| Clock gates, bank / queue / top | (no target) | 43, 1 and 32 (1, 1, 4), before layout copies them to groups of at most 32 registers | `make power-breakdown` |
| Cells, lane bank (limit, estimate) | 44,000 (22,000) | 19,976 synthesized, 24,139 placed (24,397, 27,913) | sign-off |
| Cells, queue | 40,000 (20,000) | 9,259 synthesized, 12,583 placed (9,000, 12,371) | sign-off |
| Cells, top's own logic | 24,000 (12,000) | 16,737 synthesized, 26,884 placed (18,010, 25,541) | sign-off |
| Cells, whole design | about 120,000 | 105,900 synthesized over all instances, 136,023 placed (124,598, 149,564) | `make cell-breakdown` (open) |
| Hold buffers at the top | fetch inputs not above release 1.2's | 5,150, of them 2,670 on the fetch inputs (2,808 and 2,054) | `make hold-causes` (not met) |
| Clock insertion at SS and FF | not above release 1.2's | lane bank 169.4 and 105.1 ps (181.2, 113.5), queue 123.3 and 77.5 ps (129.7, 78.3) | sign-off `clocks` |
| Power at TT, workload | logic power of the top with all partitions 15% below 69.6 mW | 45.9 mW, 34.0% below; lane bank 8.16 mW (13.38), queue 106.64 mW (106.68), top with all partitions 145.61 mW (169.27) | sign-off, `make power-breakdown` |
| Mutants caught, bank / queue / top | 26 of 30, 14 of 20 control | 29 and 19, 28 and 20, 27 and 19 at the top | sign-off |
| Coverage at the top | 90% lines and branches | 100% and 100%, four constant points excluded | sign-off, CI |

## What is closed and what is open

Closed: the specification, interface, review table, port budgets, bus table
and integration notes in `doc/`; the RTL at full size, reopened for release
1.3's clock gating and frozen again with the outline; the reference model
and the testbench, which are locked and unchanged since release 1.1; every
level routed to GDS with its hand-off views; the full sign-off and the
release bars of the lane bank and of the queue; flat timing across both
levels in both modes; the latency, scan shift and four-state checks; and
every own check of the routed layouts, the budget table included. The lane
banks, the queue and the top match release 1.2 at every port in every cycle of
the bench (`make shadow`). Every register file clock pin reaches the clock
port through buffers and inverters alone (`make check-routed`). The logic
power of the top with every partition is 45.9 mW on the workload against
69.6 mW (`make power-breakdown`, `runs/power_breakdown_v13.rst`). Every
layout rebuilds byte for byte from the committed files.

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
the fetch paths; the partitions' insertion delays do stay below release
1.2's (`runs/r_power_gating.rst`).

Known weaknesses, each in its run record: surviving mutants of the sign-off's
draw (lane bank 25, the exit map's open-chain join that `make closed-exit-case`
catches at the bank's ports, and 91, a term of the coarse gate's enable that
now matters only for a stale chunk in the write register; queue 1 and 28; at
the top 10, 20, 28 and 105, of which 105 is proved equivalent at its block and
10 is a real gap that needs a thread 1 carry in entry 1 with a prefix at byte
2, which the locked bench never produces; `runs/r_mutants_closure.rst`); the queue's B1
gate was taken out for placement, so the queue's logic power hardly moves;
copying each gate to groups of 32 registers costs the lane bank about 0.5 mW
of clock power against one gate each; the tail queue's own bound is not
proved below 8, and no run has held more than 3 tails; the tail-stop case
checks only a lower bound on the latency behind a tail; the fetch capture
registers are not clocked early (record Area recovery); the flow repairs the
top against the partitions' input budgets and their outputs' setup budgets,
and leaves their output hold budgets to `make budget-table`; the queue's
timing view lacks the carry-to-sum arcs of its full adders; the shadow runs
never raise `test_mode` or `scan_en`, so gates opened for scan are compared
only by the scan shift checks; the sign-off's bench runs seed 1 only; the
DRC deck samples the die in windows.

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
| `make bench`, `make mutants`, `make early-LEVEL` | sign-off bench, mutant and early constraint checks |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, Yosys and KLayout, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the steps each one runs.

## Release 1.3

Release 1.3 is commit `746c8ec`, tagged `v1.3`. It gates the clock of every
register group of 16 flops or more that holds its value under one load
enable (the specification's section Clock gating, review rows G1 to G5, record
`runs/r_power_gating.rst`): 43 gates in each lane bank, 1 in the queue and 32
at the top, each on the ungated clock, each enable formed from registers with
the domain's reset folded in and opened by `test_mode` in scan shift. Layout
copies each gate to groups of at most 32 registers at placement, of the
trees' SLVT threshold voltage and open to sizing. The outline is redrawn from
the gated bank's area: banks of 78.57 um square, a die of 349.92 x 123.12 um.
Its build (run V7) took 27 minutes for `make signoff` and
21 minutes for `make release` on 15 cores, then `make handoff`, from a
fresh clone, and left the checkout unchanged. The verdicts are those of
release 1.2: the lane bank and the queue SIGNOFF PASS with their release bars,
the top SIGNOFF OPEN on the static drop item alone.

## Release 1.2

Release 1.2 is commit `e2cd159`, tagged `v1.2`. It recovers area from
release 1.1 without a change at the ports (record Area recovery): the lane
bank keeps each lane's end code in place of the 16-row mark table in S4, S5,
the tail store and the resolved chunk, and forms the marks when the entry is
known, its stores are sized to the proven bounds, the top's repair no longer
buffers against crosstalk that no limit asks for, every clock tree is built of
SLVT buffers, the queue's input hold budgets follow the earliest arrivals that
the top delivers, and the outline is redrawn from the smaller bank. Its build
(run V6) took 27 minutes for `make signoff` and 19 minutes for
`make release` on 15 cores, then `make handoff`, from a fresh clone, and left
the checkout unchanged. The verdicts are those of release 1.1: the lane bank
and the queue SIGNOFF PASS with their release bars, the top SIGNOFF OPEN on
the static drop item alone.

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
