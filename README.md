# MASHHAD-ATC

MASHHAD-ATC is the shared address translation cache of a four-host SmartNIC,
built in ASAP7 for a 1.0 GHz core clock. DMA engines of four PCIe links send
untranslated lookups at the east edge. Each lookup is hashed to one of eight
bank partitions, reads a 4-way, 256-set array there and leaves at the west edge
as a translated request. A miss parks the lookup in its bank, asks the link's
host with an ATS translation request and replays the lookup once the completion
has filled the entry. Host invalidations are walked through every bank by one
engine per link. The block has two levels: `atc_bank`, hardened once and placed
eight times (two 256x128, four 256x64 and two 64x64 SRAMs each), and `atc_top`,
the spine logic around them.

![Top level routed (atc_top-route-10): the routing shapes of M2 to M7, crowded over the cut between the first two columns](runs/atc_top-route.png)

The placed top is pictured in `runs/atc_top-place.png`, the routed bank
(atc_bank-route-8) in `runs/atc_bank-route.png`.

The design is **not signed off**. Both levels were last built from an empty
build folder with the flow of commit b7fafaa (the bank's part unchanged
since 810f109). The bank is routed to GDS with
no router violation, and its whole sign-off run (atc_bank-route-8) passes
25 checks, with setup (-50.0 ps at SS), one scan hold path (-3.9 ps at FF)
and slew (47 pins at SS) open; its clock-pin slew is met since leaf buffers
move to their registers after the tree. The top (atc_top-route-10) is routed
to GDS on a route that has not converged: detailed routing stopped after two iterations with 30,294 violations (114,717 in atc_top-route-7), half of them still at the cut between the first two columns, where the west cluster's own wiring exceeds the spine's tracks. Its sign-off run had not ended its drc and routing checks when these records were written, so it has no verdict; among its finished checks, setup (-462.4 ps at SS), hold (-95.2 ps at SS, on scan inputs into the partitions), slew, port skew (143 ps at SS), shorts (893) and one scan-chain end on a synchronizer's first stage miss, and the four-state check finds a chain ending on a register whose synchronous clear is not the reset, while the static drop (1.52%) now meets its 2%. Flat timing across both levels fails with setup -524.9 ps at SS and hold -73.4 ps. Its clock nets are
now routed alone first and keep those routes in the full global route, which
took the worst hold slack on global-route parasitics from -600.6 ps to
-74.8 ps and setup from -629.6 ps to -358.7 ps. Its power grid has finer M6
straps over the partitions and a denser M7 to M9 mesh, which took the
floorplan estimate of the partitions' drop from 8.97% to 1.5%
(atc_top-pdn-1). The RTL is frozen at commit 4620d3e. The table gives each
target of the specification against the measured figure and the run and
commit behind it. Every miss stands in `signoff/pending`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Hit latency, east input register to west output register | at most 11 cycles | 9 cycles | bench `+test=workload` in atc_bank-route-8 | 810f109 |
| Sustained hits per cycle, four links offering every cycle | at least 3.6 | 3.671 | bench `+test=workload` in atc_bank-route-8 | 810f109 |
| Page-run hits per cycle (reported, no target) | none | 1.581 | bench `+test=workload` in atc_bank-route-8 | 810f109 |
| Top setup WNS, func, SS, placed, ideal clocks | 0 (placement bar -50 ps) | -55.7 ps with the channel blockages (scratch run, 6 threads), -60.7 ps without | atc_top-cts-5 | c95bdde |
| Top setup and hold WNS on the global route, estimates, before any repair | 0 | -358.7 ps, -74.8 ps with the clock nets' own routes (-629.6 ps, -600.6 ps on the full route alone) | atc_top-route-10 | b7fafaa |
| Top setup and hold WNS, routed, SS and FF (route not converged) | 0 | -462.4 ps at SS; hold -95.2 ps at SS and -48.7 ps at FF, on scan inputs into the partitions (flat timing: -524.9 ps, -73.4 ps at SS, -60.1 ps at FF) | atc_top-route-10 | b7fafaa |
| Top global-route overflow | 0 | 79 gcells by one or two tracks, before the clock nets' routes were exchanged | atc_top-route-10 | b7fafaa |
| Top detailed-route violations | 0 | 30,294 after two iterations (114,717 in atc_top-route-7) | atc_top-route-10 | b7fafaa |
| Management clock, 250 MHz | met | setup +1,317.2 ps at SS; hold +1.6 ps at FF (flat timing) | atc_top-route-10 | b7fafaa |
| Bank utilization | 52% | 53.7% routed | atc_bank-route-8 | 810f109 |
| SLVT share per level | at most 25% | bank 11.6%, top 9.1%, routed | atc_bank-route-8, atc_top-route-10 | 810f109, b7fafaa |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 26 of 30, 17 of 20; bank 26 of 30, 16 of 20 | `signoff --only mutants` in atc_bank-route-8 and atc_top-route-10 | 810f109, b7fafaa |
| Bank setup and hold, routed, SS and FF | 0 | -50.0 ps, -3.9 ps (one scan path) | atc_bank-route-8 | 810f109 |
| Bank static drop | 1% | 0.86% | atc_bank-route-8 | 810f109 |
| Line and branch coverage | 90% | bank 99.7% and 99.5% | atc_bank-route-8 | 810f109 |
| Top static drop, partitions' load on the floorplan (estimate) | 2% | 1.5% | atc_top-pdn-1 | db4ac7b |
| Static IR drop, both levels added | 3% per rail | 2.38% (bank 0.86%, top 1.52%), summed from the two sign-off logs; `make ir-split` has not run on these figures | atc_bank-route-8, atc_top-route-10 | 810f109, b7fafaa |
| Both levels pass sign-off, flat timing closes | SIGNOFF PASS | bank FAIL (25 checks pass; slack and electrical open, one stale pending row), top without a verdict in atc_top-route-10 (drc and routing not ended at landing; crossings, size, slack, clocks, electrical and lvs miss; FAIL in atc_top-route-7), flat timing fails (setup -524.9 ps at SS, hold -73.4 ps at SS and -60.1 ps at FF) | atc_bank-route-8, atc_top-route-10 | 810f109, b7fafaa |

Cell counts: the routed bank has 24,357 cells (19,972 logic cells in its
synthesized netlist, atc_bank-route-8) and the routed top 79,836 besides
fill and taps, 8,133 of them hold cells placed after the tree
(atc_top-route-10), so eight banks and the top hold about 275,000 cells.
Sign-off counts 57,449 cells in the top's synthesized netlist with buffers
and ties aside, within the specification's 60,000, which is twice the
top's planned size once the storage of its credit pools is counted
(specification, section 1.1).

## Using the repository

The tools are those of the machine image: Yosys with read_slang,
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, and the sign-off command `signoff`, which is the project's
sign-off and is needed for the tests. `rumur` (Debian) runs the protocol
models; `make model` installs it when it is missing.

| Command | What it does |
|---|---|
| `make test` | the landing checks that `.ci/run` calls, about 19 minutes on 8 cores: lint, the testbench on RTL at both levels (`signoff run --only lock,design,bench`), coverage at both levels, mutants of the top, the four-state check of the RTL and its self-test, the bank's flow through global placement with its supply, macro and constraint check and the floorplan and scan check, and `signoff run --early` on the bank's global placement and on the synthesized top; they run in three lanes (mutants on 6 cores, the flow on one, the simulations on one) (run ci-time-1) |
| `make model` | the Murphi models of the protocol and of the bank pipeline |
| `make bank-place`, `make top-place` | the physical flow of each level to detailed placement (`make bank-gpl`: the bank to global placement, as in CI) |
| `make signoff` | both levels through the flow to GDS (the bank with its ECO stage), the hand-off views of both levels (`make bank-views`, `make top-views`: LEF, Liberty for SS, TT and FF, GDS, netlist, SPEF, SDC), then the sign-off command on each level and the project's own checks (flat timing, scan shift, four-state simulation of the final netlists, layout check, drop split); the routed picture of the top (`make top-final-image`); the top's detailed routing stops after two iterations with its violations (`runs/atc_top-route-10.rst`), so its GDS is not clean |
| `make bus-plan TOP_RUN=... BANK_RUN=...` | the bus plan's route, repeater, slack and partition budget tables (`doc/generated`), from the routed top's cut report and the flat timing logs of `make flat-timing`, named by the runs that made them |

`designs/*.json` are written by `scripts/design_json.py`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `bank/`, `top/` |
| `tb/` | the top-level testbench, its reference model, the SRAM models and unit benches of the RTL |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, bus plan, integration notes and design review; `generated/` holds the bus plan's tables, written by `make bus-plan` |
| `runs/` | the table of runs and a record of each run that decided something |
