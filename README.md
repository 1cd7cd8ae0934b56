# Mangawhai-ILD

Mangawhai-ILD is the two-thread x86-64 instruction length decoder and predecode
queue of a server core, built in ASAP7 for 900 MHz at the slow corner. Fetch
hands it 16-byte chunks of each thread's byte stream. Four hardened lane banks
find the length of an instruction at every byte and reduce the lengths to exit
maps, the top chains the exit maps into each chunk's entry offset, and a queue
of sixteen register-file macros keeps bytes, parity and start and end marks
until decode takes them as 32-byte windows.

The current release is 1.5. It adds two read-only parity error counters,
PERRS0 and PERRS1, to the top's APB registers (interface document, section
Parity error counters). They are made as a functional ECO on release 1.4's
routed top: the patched RTL is synthesized, its new and changed cones are
joined to the routed top with every start cell locked in place, and only the
new and touched nets are routed again. The lane banks and the queue are
release 1.4's layouts. `rtl/` and the locked testbench are unchanged since
release 1.4's commit `d5f2c55`, and the RTL change lives in `eco/rtl.patch`.

The lane bank and the queue are signed off (SIGNOFF PASS, release bars
included). Release 1.4's top and the ECO'd top of release 1.5 pass every check
of the sign-off command but the static IR drop item, which stays open for the
reason given under the open items below (SIGNOFF OPEN). The project's own
checks `make ir-top` and `make eco-ir-top` stand in for it.

![Overview of the routed ECO'd top of release 1.5, layout X9: four lane banks in one row, the queue with its 16 register files along the south edge, release 1.4's own top cells in red and the 854 cells that the ECO adds in green, west of the queue and in the middle channel](doc/images/ild_top_eco_overview.png)

The routed ECO'd top (layout X9, which build V9 rebuilt), without wires or
power straps, shows the lane banks in blue, the queue in tan with its
register files in brown, release 1.4's own top cells in red and the ECO's new
cells in green: the counters in the rows west of the queue and the read
select in the middle channel. The floorplan document shows both layouts with
their wires.

## Targets and results

The figures of release 1.5 come from the release build V9 of commit
`e199001`: one `make signoff`, one `make release` and one
`make handoff` from a fresh clone on an empty build folder, which rebuilt
release 1.4's layouts (runs B33, Q35 and T39) and the ECO'd top (run X9)
byte for byte (record [Release 1.5 build, run V9](runs/r_release_7.rst)).
The figures of release 1.4 come from its release build V8 of
commit `d5f2c55` (record [Release 1.4 build, run V8](runs/r_release_6.rst)).
Where the lane bank and the queue give one figure, it holds for both
releases. The register file has an abstract model with a typical view only,
so every figure that includes the macros (queue and top timing, power and IR
drop) is an estimate.

| Target | Specification | Release 1.5 | Release 1.4 | Check |
|---|---|---|---|---|
| Core clock at SS, lane bank | 1.111 ns, setup and hold met | setup +12.0 ps, hold +11.5 ps (FF) | same layout | sign-off, PASS |
| Core clock at SS, queue | 1.111 ns | setup +18.9 ps, hold +12.7 ps (FF) | same layout | sign-off, PASS |
| Core clock at SS, top | 1.111 ns | setup +48.5 ps, hold +12.4 ps (FF), `shift` setup +91.6 ps | +49.0 and +12.4 ps | sign-off |
| Flat timing, both levels, extracted | met at SS and FF, both modes | `func` setup +19.9 ps (SS), hold +11.4 ps (FF), `shift` +44.3 and +11.4 ps | `func` +19.9 and +11.4 ps, `shift` +193.0 and +11.4 ps | `make eco-flat-timing` |
| Port budgets against flat timing | no budget kinder than flat timing | least margin +3.9 ps (the banks' registered outputs, hold) | +3.9 ps | `make eco-budget-table` |
| Latency, fetch to decode | at most 14 cycles | 14 at every seed 1 to 6, on the patched RTL and at the routed netlists' ports | 14 | `make eco-latency-seeds-routed` |
| Back-to-back chunks of a thread | carry updates in one cycle | 100 consecutive cycles accepted, none refused | the same | `make eco-latency-seeds-routed` |
| Decode throughput, burst | at least 32 and 64 bytes a cycle | 32.00 and 64.00 | the same | bench `workload` |
| Cycles at the ports | release 1.4's, PERRS reads aside | no compared output differs over 68,718 `clk` and 7,639 `pclk` cycles of the 12 bench runs, 1 `pclk` cycle set aside (review row E2) | release 1.3's | `make eco-compare` |
| Parity error counters | interface document | 13 of 13 runs on the patched RTL and on the routed netlist, and release 1.4 fails them | no counters | `make perrs-bench`, `make eco-perrs-routed` |
| Netlists against RTL | proved equal | ECO'd netlist equal to the patched RTL's synthesis | each routed netlist | sign-off `equiv` |
| Start layout kept | no cell moved, cells removed only in superseded cones | 0 moved, 0 resized, 854 added, 439 removed (core read select 325, APB decode 114) | | sign-off `frozen`, `goals` |
| Logic power of the top with every partition, TT, workload | at most 45.02 mW (release 1.4 and the counters) | 45.014 mW, 144.708 mW in total, counters 0.046 mW | 44.967 mW, 144.660 mW | sign-off, `make eco-power-breakdown` |
| Clock of the new registers | within the top's range of arrivals | 276.7 to 292.6 ps at SS (264.9 to 299.3), 171.2 to 188.2 ps at FF (164.9 to 191.3) | | `make eco-clock-sinks` |
| Hold buffers, bank / queue / top | at most 956 / 1,084 / 2,808, fetch inputs 2,054 | 742 / 943 / 2,609, fetch inputs 1,973 | the same | `make hold-causes`, `make eco-hold-causes` |
| Clock skew at SS | at most release 1.2's (lane bank 8.5 ps, queue 19.1 ps) | lane bank 22.9 ps, queue 24.0 ps (not met), top 30.8 ps | top 30.3 ps | sign-off `clocks` |
| Clock insertion at SS and FF | at most release 1.3's (lane bank 169.4 and 105.1 ps, queue 123.3 and 77.5 ps) | lane bank 169.5 and 105.2 ps, queue 124.1 and 78.4 ps (not met), top 269.7 ps at SS | top 269.3 ps | sign-off `clocks` |
| Utilization, lane bank / queue | 62% / 56% | 62.6% / 56.0% placed | the same | `make check-routed-placed` |
| Channels between partitions | at most 10 um | 9.966 um (middle), 2.100 and 2.148 um (mates) | the same | `make eco-check-routed` |
| Scan chains | at most 400 flops, within one flop a domain | 264 bank, 226 queue, 356 and 357 top `clk`, 52 `pclk` | 351 top | `make eco-check-routed`, `make eco-scan-shift-routed` |
| SLVT share | at most 25% each level | 5.8% bank, 18.2% queue, 6.7% top | 6.5% top | `make eco-check-routed` |
| Static IR drop, partitions | 0.8% each | 0.24% bank, 0.54% queue | the same | sign-off, PASS |
| Static IR drop, top | 1.2%, and 2% with a partition | sign-off 23.4% (open), own check 0.43% VDD and 0.54% VSS, 0.97% and 1.07% with the queue | 0.43%, 0.53%, 0.97%, 1.07% | sign-off, `make eco-ir-top` |
| DRC and LVS | clean | clean at every level (the kit has no antenna rules) | the same | sign-off |
| Outline | at most 43,082.2 um2 top, 6,173.3 bank, 7,095.8 queue | 43,082 top, 6,173.2 bank, 7,095.8 queue | the same | sign-off goals |
| Cells, bank / queue / top | at most 44,000 / 40,000 / 24,000 (estimates 22,000 / 20,000 / 12,000) | 19,976 / 9,259 / 17,081 synthesized (the top from the patched RTL), 22,849 / 12,530 / 24,545 placed | top 16,737 and 24,130 | sign-off |
| Cells, whole design | about 120,000; at most 130,057 placed | 128,471 placed | 128,056 | `make eco-cell-breakdown` |
| Mutants caught, bank / queue / top | 26 of 30, 14 of 20 control | 29 and 19, 28 and 20, 27 and 19 at the top | the same | sign-off |
| Coverage at the top | 90% lines and branches | 100% and 100% (99.8% by the locked bench alone) | 100% and 100% | sign-off, CI |

## What is closed and what is open

These parts are closed:

- The specification, interface, review table, port budgets, bus table and
  integration notes, brought to release 1.5.
- The RTL at full size, frozen since release 1.3, with release 1.5's change
  as a patch. The reference model and the testbench are locked and unchanged
  since release 1.1.
- Every level, routed to GDS with its hand-off views, and the ECO'd top.
  Every layout rebuilds byte for byte from the committed files.
- The full sign-off and the release bars of the lane bank and of the queue.
- Flat timing across both levels in both modes, the latency, scan shift and
  four-state checks, and every own check of the routed layouts, on release
  1.4's top and on the ECO'd top (`make eco-own-checks`).
- The ECO's own bars: no start cell moved or resized, cells removed only in
  the superseded cones, the counters' bench, the comparison with release 1.4
  and the logic power within 45.02 mW (record
  [Parity counter ECO of release 1.5](runs/r_eco_counters.rst)).

Open, each a row of `signoff/pending`:

- The static IR drop of both tops (rows `ild_top:ir` and `ild_top_eco:ir`,
  marked `tool:`). The sign-off command gives each hardened partition its
  whole power as one load at the centre of its instance, so the queue's
  current enters the top's grid through a single via stack and reads 23.4% on
  VDD and 14.0% on VSS. The own checks read the same sign-off runs, spread
  each partition's current over the via landings on its supply pins and take
  the register files at the specification's 1.2 mW. Because of these rows,
  the tops' release bars fail.
- The design holds 128,471 placed cells over all instances (row
  `placed_cells`), against the estimate of about 120,000. The lane bank's tail
  store keeps eight entries, because no bound below 8 is proved for it alone,
  `PREFIXES_PER_PASS` stays at 4 for throughput, and the levels hold 6,520
  hold buffers.

Not fixed or not met:

- The least margin of the budget table, +3.9 ps on the banks' registered
  outputs into the queue, is set by the locked port budgets and the top's
  clock arrivals at the partitions' pins (record
  [Least hold margin of the budget table, run M2](runs/budget_margin.rst)).
  The ECO repairs only new paths, so release 1.5 leaves it as release 1.4
  had it.
- The partitions' clock skew at SS stays above release 1.2's and their
  insertion delay up to 0.9 ps above release 1.3's. A bounded lane bank tree
  met both but cost 0.3 mW of clock power in each bank.
- Mutants 10, 20, 28 and 105 of the top's draw survive, as in release 1.4,
  and none of them lies in the new logic (record
  [Mutant survivors: cases, proofs and what stays open](runs/r_mutants_closure.rst)).
  The lane bank's and the queue's draws also run the top's own bench, and
  lane bank 91 and queue 1 and 28 survive there (record
  [Mutant survivors of release 1.5.1](runs/r_mutants_151.rst)).

The [release notes](doc/release_notes.rst) list every known weakness with
its run record.

## Building and testing

CI runs `bash .ci/run`, which calls `make ci`: the sign-off design and bench
checks of every level and of the ECO configuration, the mutants and coverage
at the top, synthesis and placement of the three levels, the equivalence
check of the placed lane bank, the floorplan, scan shift and four-state reset
checks, the early sign-off of each placed level, the comparison with release
1.2 (`make shadow-ci`), the store bounds, the closed-exit and carry entry
cases, the counters' bench, and the failing cases of these checks, of the
routed checks, of the hold cause and hold margin readers, of the cell and
power breakdowns and of the comparison with release 1.4. It prints
`N passed, N failed` last. CI passed all 39 steps in 298 s at commit
`e199001`, from a clean clone with an empty home folder.

A clean clone holds no release tags, so every release is named by its commit.
`git diff d5f2c55 -- rtl tb` prints nothing, because the RTL and the locked
testbench are those of release 1.4. `make signoff` builds release 1.4's levels
first and then runs the ECO on the routed top that they leave.

| Command | What it does |
|---|---|
| `make synth-LEVEL`, `make place-LEVEL` | synthesis, and floorplan, scan and placement with placed checks |
| `make layout-LEVEL` | one level from synthesis to GDS, views and picture, at the recorded thread counts |
| `make signoff` | every level from synthesis to GDS, the ECO'd top, every sign-off run and every own check, then the hand-off views |
| `make release` | the release bars (`signoff run --release`) of every level on the layouts that `make signoff` left |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, scan chain order and each mode's constraints of every level and of the ECO'd top, into `build/handoff/LEVEL` and `build/handoff/ild_top_eco` |
| `make flat-timing`, `make bus-tracks` | flat timing of the routed top and the bus table's figures |
| `make port-timing budget-table`, `make views-timing` | each partition budget against flat timing, and the top on the partitions' views |
| `make check-routed`, `make check-routed-placed`, `make latency-seeds-routed`, `make ir-top` | own checks of the routed layouts, the chains of the clock tree stage included |
| `make hold-causes`, `make hold-causes-LEVEL` | each level's hold buffers by the cause of the path each one pads, with the hold its endpoints need at FF, and each fetch bit's setup room for a delay cell |
| `make hold-margin-LEVEL` | the hold that the last repair stage estimates against the sign-off's extraction, by endpoint class, and the margin it gives |
| `make clock-skew` | the clock arrivals at every level's flops at SS and FF (`SKEW_BUILD` names the build) |
| `make cell-breakdown` | cells of a build by module, kind and layout cause (`BREAKDOWN_BUILD` names the build) |
| `make power-breakdown` | power of a build by level, component, module, register group and clock gate, with each group's load fraction on the workload, against release 1.2 (`POWER_BUILD` names the build) |
| `make clocks-ild_top` | the top's and the partitions' clock arrivals at SS and FF on the extracted layout, with the clock pin trims judged |
| `make shadow`, `make bank-shadow`, `make queue-shadow`, `make top-shadow`, `make tail-bound` | the three levels together, or one alone, against release 1.2 at every port and cycle at seeds 1 to 3, and the tail and rewrite store bounds. Release 1.2 carries the three later repairs as patches (`SHADOW_REFERENCE_PATCHES`) |
| `make closed-exit`, `make carry-entry`, `make register-repairs` | the lane bank against release 1.2 on an open chunk whose exit must stay closed, the top on a thread 1 carry from entry 1 with a prefix at byte 2, and the top on chunks taken in a redirect cycle and on core resets that meet a waiting register read |
| `make equiv-mutants MUTANTS="NAME:LEVEL ..."` | equivalence proofs of surviving mutants, one verdict each |
| `make eco-layout` | release 1.5's ECO on release 1.4's routed top: patched RTL, synthesis, join, ECO stage, final report, GDS, views and picture |
| `make signoff-run-ild_top_eco` | the full sign-off of the ECO'd top, with the frozen table on release 1.4's layout |
| `make eco-own-checks` | the own checks of the routed layouts on the ECO'd top, one after the other, each into a build folder of its own |
| `make perrs-bench`, `make eco-compare` | the counters' bench on the RTL, and the ECO'd top against release 1.4 at every port and cycle of the bench |
| `make own-bench`, `make own-bench-case` | the top's own bench on three repaired defects (z immediates under REX.W, CHUNKS in a redirect cycle, a core reset that meets a waiting APB access) and on three mutant survivors (prefix runs of several passes, closed exits beside an open chain, redirects that meet a pair on its way to the queue), and each repair undone and each survivor applied on a copy of the RTL, which must fail |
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
