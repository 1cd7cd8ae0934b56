# Mangawhai-ILD

Mangawhai-ILD is the two-thread x86-64 instruction length decoder and predecode
queue of a server core, built in ASAP7 for 900 MHz at the slow corner. Fetch
hands it 16-byte chunks of each thread's byte stream. Four hardened lane banks
find the length of an instruction at every byte and reduce the lengths to exit
maps, the top chains the exit maps into each chunk's entry offset, and a queue
of sixteen register-file macros keeps bytes, parity and start and end marks
until decode takes them as 32-byte windows.

The current release is 1.5.2. It keeps the three repairs of release 1.5.1 (a
z immediate behind 66h and REX.W = 1 is 4 bytes long, CHUNKS counts no chunk
handshaken in its thread's redirect cycle, and a core reset that meets a
waiting core-domain APB access ends it with an error within three `pclk`
cycles, or with exactly the value that the core had read) and mends two
figures that they had made worse. The APB side again sees the core out of
reset within three `pclk` cycles after `rst_n` rises, and the lane bank's clock
skew at SS is 18.3 ps. The lane bank and the top are laid out again by the
normal flow. The queue's RTL did not change, and its layout is release 1.4's,
rebuilt byte for byte.

The lane bank and the queue are signed off (SIGNOFF PASS, release bars
included). The top passes every check of the sign-off command but the static
IR drop item, which stays open for the reason given under the open items
below (SIGNOFF OPEN). The project's own check `make ir-top` stands in for it.

![Overview of the routed top of release 1.5.2, layout T42: four lane banks in one row, the queue with its 16 register files along the south edge, and the top's own cells in red in the middle channel and along the edges](doc/images/ild_top_overview.png)

The routed top (layout T42), without wires or power straps, shows the lane
banks in blue, the queue in tan with its register files in brown and the top's
own cells in red. The floorplan document shows the layout with its wires.

## Targets and results

The figures of release 1.5.2 come from the release build V12 of commit
`da233cb`: one `make signoff`, one `make release` and one `make handoff` from
a fresh clone on an empty build folder, which rebuilt the layouts B35, Q35 and
T42 byte for byte (record [Release 1.5.2 build, run V12](runs/r_release_9.rst)).
The figures of release 1.5.1 come from its release build V11 of commit
`da173af` (record [Release 1.5.1 build, run V11](runs/r_release_8.rst)). The
register file has an abstract model with a typical view only, so every figure
that includes the macros (queue and top timing, power and IR drop) is an
estimate.

| Target | Specification | Release 1.5.2 | Release 1.5.1 | Check |
|---|---|---|---|---|
| Core clock at SS, lane bank | 1.111 ns, setup and hold met | setup +20.0 ps, hold +9.7 ps (FF) | +12.7 and +10.8 ps | sign-off, PASS |
| Core clock at SS, queue | 1.111 ns | setup +18.9 ps, hold +12.7 ps (FF) | same layout | sign-off, PASS |
| Core clock at SS, top | 1.111 ns | setup +35.9 ps, hold +10.9 ps (FF), `shift` setup +211.4 ps | +48.0 and +10.5 ps, `shift` +204.5 ps | sign-off |
| Flat timing, both levels, extracted | met at SS and FF, both modes | `func` setup +16.4 ps (SS), hold +10.7 ps (FF), `shift` +184.4 and +10.7 ps | `func` +14.6 and +10.3 ps, `shift` +186.8 and +10.3 ps | `make flat-timing` |
| Port budgets against flat timing | no budget kinder than flat timing | least margin +5.1 ps (the banks' registered outputs, hold) | +1.3 ps | `make budget-table` |
| Latency, fetch to decode | at most 14 cycles | 14 at every seed 1 to 6, on the RTL and at the routed netlists' ports | 14 | `make latency-seeds-routed` |
| Back-to-back chunks of a thread | carry updates in one cycle | 100 consecutive cycles accepted, none refused, at every seed 1 to 6 at the routed netlists' ports | the same | `make latency-seeds-routed` |
| Decode throughput, burst | at least 32 and 64 bytes a cycle | 32.00 and 64.00 | the same | bench `workload` |
| Lengths, Intel SDM Volume 2, Appendix A | z immediate 4 bytes under REX.W = 1 | the locked bench, and directed cases in the lanes and in the carry decoder | the same | sign-off bench, `make own-bench` |
| CHUNKS in a redirect cycle | discarded chunks never counted | 0 after ten redirects with chunks presented | the same | `make own-bench` |
| Core reset against a waiting APB access | error within three `pclk` cycles, or exactly the value read | met at 280 reset times, long and four-cycle resets | the same | `make own-bench` |
| Core-domain access after `rst_n` rises | error up to three `pclk` cycles after the rise, normal after that | latest error 1.99 cycles after the rise, at 80 rise times | 3.99 cycles (defect) | `make own-bench` |
| Each repair undone | the own bench fails | fails with each defect's symptom | | `make own-bench-case` |
| Cycles at the ports | release 1.2 with the three repairs as patches | no output differs at seeds 1 to 3 | | `make shadow`, `make register-repairs` |
| Parity error counters | interface document | 13 of 13 runs, and release 1.4 fails them | the same | `make perrs-bench` |
| Netlists against RTL | proved equal | each routed netlist | the same | sign-off `equiv` |
| Logic power of the top with every partition, TT, workload | at most release 1.5's 45.02 mW | 44.28 mW, 143.98 mW in total | 44.00 mW, 143.70 mW | sign-off, `make power-breakdown` |
| Hold buffers, bank / queue / top | at most 956 / 1,084 / 2,808, fetch inputs 2,054 | 716 / 943 / 2,553, fetch inputs 1,680 | 671 / 943 / 2,434, 1,426 | `make hold-causes` |
| Clock skew at SS | at most release 1.2's (lane bank 8.5 ps, queue 19.1 ps) | lane bank 18.3 ps, queue 24.0 ps (not met), top 27.4 ps | 35.6, 24.0 and 43.3 ps | sign-off `clocks` |
| Clock insertion at SS and FF | at most release 1.3's (lane bank 169.4 and 105.1 ps, queue 123.3 and 77.5 ps) | lane bank 154.3 and 99.9 ps, queue 124.1 and 78.4 ps (not met), top 277.3 ps at SS | lane bank 154.1 and 99.6 ps, top 256.4 ps | sign-off `clocks` |
| Utilization, lane bank / queue | 62% / 56% | 62.5% / 56.0% placed | the same | `make check-routed-placed` |
| Channels between partitions | at most 10 um | 9.966 um (middle), 2.100 and 2.148 um (mates) | the same | `make check-routed` |
| Scan chains | at most 400 flops, within one flop a domain | 264 bank, 226 queue, 356 and 357 top `clk`, 54 `pclk` | 52 `pclk`, the rest the same | `make check-routed`, `make scan-shift-routed` |
| SLVT share | at most 25% each level | 5.4% bank, 18.2% queue, 6.8% top | 4.0%, 18.2%, 6.7% | `make check-routed` |
| Static IR drop, partitions | 0.8% each | 0.25% bank, 0.54% queue | 0.30%, 0.54% | sign-off, PASS |
| Static IR drop, top | 1.2%, and 2% with a partition | sign-off 23.4% (open), own check 0.45% VDD and 0.58% VSS, 0.99% and 1.11% with the queue | sign-off 23.4%, own check 0.43% and 0.53%, 0.97% and 1.07% | sign-off, `make ir-top` |
| DRC and LVS | clean | clean at every level (the kit has no antenna rules) | the same | sign-off |
| Outline | at most 43,082.2 um2 top, 6,173.3 bank, 7,095.8 queue | 43,082 top, 6,173.2 bank, 7,095.8 queue | the same | sign-off goals |
| Cells, bank / queue / top | at most 44,000 / 40,000 / 24,000 (estimates 22,000 / 20,000 / 12,000) | 20,140 / 9,259 / 17,166 synthesized, 22,899 / 12,530 / 24,532 placed | 20,140 / 9,259 / 17,142, 22,888 / 12,530 / 24,399 | sign-off |
| Cells, whole design | about 120,000; at most 130,057 placed | 128,658 placed | 128,481 | `make cell-breakdown` |
| Mutants caught, bank / queue / top | 26 of 30, 14 of 20 control | 30 and 19, 28 and 20, 27 and 19 with the own bench (29 and 19, 27 and 20, 27 and 18 by the locked bench alone) | the same | sign-off |
| Coverage at the top | 90% lines and branches | 100% and 100% (99.8% by the locked bench alone) | the same | sign-off, CI |

## What is closed and what is open

These parts are closed:

- The specification, interface, review table, port budgets, bus table and
  integration notes, brought to release 1.5.2.
- The RTL at full size with the repairs of releases 1.5.1 and 1.5.2 and the
  parity error counters.
  The reference model and the length table of the locked testbench carry the
  corrected z rule.
- Every level, routed to GDS with its hand-off views. Every layout rebuilds
  byte for byte from the committed files.
- The full sign-off and the release bars of the lane bank and of the queue.
- Flat timing across both levels in both modes, the latency, scan shift and
  four-state checks, and every own check of the routed layouts.
- A test in the top's own bench for each repaired defect, seen to fail with
  the repair undone (records
  [RTL repairs of release 1.5.1, runs B34 and T40](runs/r_repair_151.rst) and
  [Repairs of release 1.5.2, runs B35 and T42](runs/r_repair_152.rst)).

Open, each a row of `signoff/pending`:

- The static IR drop of the top (row `ild_top:ir`, marked `tool:`). The
  sign-off command gives each hardened partition its whole power as one load
  at the centre of its instance, so the queue's current enters the top's grid
  through a single via stack and reads 23.4% on VDD and 14.0% on VSS. It was
  tried again on layout T42 with the same reading. The own check reads the
  same sign-off run, spreads each partition's current over the via landings
  on its supply pins and takes the register files at the specification's
  1.2 mW. Because of this row, the top's release bars fail.
- The design holds 128,658 placed cells over all instances (row
  `placed_cells`), against the estimate of about 120,000. The lane bank's tail
  store keeps eight entries, because no bound below 8 is proved for it alone,
  `PREFIXES_PER_PASS` stays at 4 for throughput, and the levels hold 6,360
  hold buffers.

Not fixed or not met:

- The least margin of the budget table, on the banks' registered outputs into
  the queue, is set by the locked port budgets and the top's clock arrivals at
  the partitions' pins (record
  [Least hold margin of the budget table, run M2](runs/budget_margin.rst)).
  The top's hold repair on the routed layout now pads the bits under 5 ps,
  which keeps it at +5.1 ps, but the cause stays.
- The partitions' clock skew at SS stays above release 1.2's (lane bank
  18.3 ps against 8.5 ps, queue 24.0 ps against 19.1 ps), and the queue's
  insertion delay up to 0.9 ps above release 1.3's.
- Mutants 10, 20, 28 and 105 of the top's draw and 1 and 28 of the queue's
  survive, as in release 1.4 (record
  [Mutant survivors: cases, proofs and what stays open](runs/r_mutants_closure.rst)).
  Lane bank survivor 91 stays open: no sequence at the top's ports shows it,
  and its proof did not show it equivalent. The own bench catches lane bank
  25, queue 21 and top 109, which the locked bench's changed stimulus had
  left (record [Mutant survivors of release 1.5.1](runs/r_mutants_151.rst)).
  The release bars count the locked bench alone.

The [release notes](doc/release_notes.rst) list every known weakness with
its run record.

## Building and testing

CI runs `bash .ci/run`, which calls `make ci`: the sign-off design and bench
checks of every level, the mutants and coverage at the top, synthesis and
placement of the three levels, the equivalence check of the placed lane bank,
the floorplan, scan shift and four-state reset checks, the early sign-off of
each placed level, the comparison with release 1.2 (`make shadow-ci`), the
store bounds, the closed-exit, carry entry and register repair cases, the
counters' bench, the top's own bench, and the failing cases of these checks,
of the routed checks, of the hold cause and hold margin readers and of the
cell and power breakdowns. It prints `N passed, N failed` last. CI passed all
41 steps in 359 s at commit `9189244`, from a clean clone with an empty home
folder.

A clean clone holds no release tags, so every release is named by its commit.
Release 1.5 was built as a functional ECO on release 1.4's routed top. Its
files (`eco/` and `signoff/ild_top_eco.toml`) stay in the tree, outside the
build and CI, and run at commit `e199001`.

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
| `make power-breakdown` | power of a build by level, component, module, register group and clock gate, with each group's load fraction on the workload (`POWER_BUILD` names the build, `POWER_RELEASE` the groups' release) |
| `make clocks-ild_top` | the top's and the partitions' clock arrivals at SS and FF on the extracted layout, with the clock pin trims judged |
| `make shadow`, `make bank-shadow`, `make queue-shadow`, `make top-shadow`, `make tail-bound` | the three levels together, or one alone, against release 1.2 at every port and cycle at seeds 1 to 3, and the tail and rewrite store bounds. Release 1.2 carries the three repairs as patches (`SHADOW_REFERENCE_PATCHES`) |
| `make closed-exit`, `make carry-entry`, `make register-repairs` | the lane bank against release 1.2 on an open chunk whose exit must stay closed, the top on a thread 1 carry from entry 1 with a prefix at byte 2, and the top on chunks taken in a redirect cycle and on core resets that meet a waiting register read |
| `make equiv-mutants MUTANTS="NAME:LEVEL ..."` | equivalence proofs of surviving mutants, one verdict each |
| `make perrs-bench`, `make perrs-bench-case` | the parity error counters' bench on the RTL, and release 1.4 and eight broken counters, which must fail it |
| `make own-bench`, `make own-bench-case` | the top's own bench on the four repaired defects and on three mutant survivors, and each repair undone and each survivor applied on a copy of the RTL, which must fail |
| `make doc-figures` | copy the build's budget and bus tables and the routed top's picture into `doc/` |
| `make overview-picture-ild_top` | draw the README's picture from the routed top into `doc/images` |
| `make bench`, `make mutants`, `make early-LEVEL` | sign-off bench, mutant and early constraint checks |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), OpenROAD, Verilator, Yosys, KLayout with its
Python module, ImageMagick, and the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` lists with their versions and the
steps each one runs.

## Documents

The [documents](doc/index.rst) are the [specification](doc/spec.rst), the
[interface](doc/interface.rst) (ports and registers), the
[design review](doc/design_review.rst), the [port budgets](doc/budgets.rst),
the [bus table](doc/bus_table.rst), the [floorplan](doc/floorplan.rst), the
[integration notes](doc/integration.rst) for the chip team and the
[release notes](doc/release_notes.rst). The run records are in `runs/`, listed
in [Runs](runs/runs.rst).
