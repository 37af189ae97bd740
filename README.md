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

![Top level routed (atc_top-route-11): the routing shapes of M2 to M7 in the spine and the south pins' feeds](runs/atc_top-route.png)

The placed top is pictured in `runs/atc_top-place.png`, the routed bank
(atc_bank-route-9) in `runs/atc_bank-route.png`.

The design is **not signed off**. The bank is routed to GDS with no router
violation and its sign-off run (atc_bank-route-9) passes 25 checks; setup
(-38.9 ps at SS on 78 endpoints), slew (19 pins at SS) and one register's
clock-pin slew at TT are open. The top's return path was partitioned again
after atc_top-route-10, whose detailed route did not converge at the cut
between the first two columns. Each column now merges its two banks' return
and ATS words for each link and registers them in a station, so one word of
each link crosses each cut and a hit takes 10 cycles. The spine is 63.45 um
tall within the frozen outline, and the clock is distributed by a trunk
along the spine with a tap for each column, every branch balanced to the
partitions' insertion. With these, the top's global route ends with no
overflow in 23 minutes (79 gcells over after about 100 in atc_top-route-10),
the port registers stand within 15 ps of their mean, and 2,229 hold cells go
in after the tree instead of 8,133. Detailed routing then converged to no
violations in seven iterations (49 minutes), and the top's sign-off run now
passes routing, LVS, crossings, clocks and the static drop. Setup misses by
256.1 ps at SS in the return arbitration, which runs from every column's
head status through the link queues' arbiters to every column's entry
enables in one cycle, and 97 pins miss the slew limit at SS, with no repair
after the tree. That run (atc_top-route-11) was made in a scratch folder
from the RTL of commit 9733dd1 with the bank of atc_bank-route-9. Flat
timing across both levels gives setup -260.6 ps at SS and hold -5.5 ps at FF,
and the scan shift passes through every chain. The RTL freeze of commit 4620d3e was
reopened for the return path, and the outline stands. The table gives each
target of the specification against the measured figure and the run and
commit behind it. Every miss stands in `signoff/pending`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Hit latency, east input register to west output register | at most 11 cycles | 10 cycles (worst under sustained load 34) | bench `+test=workload` in atc_bank-route-9 | 3651608 |
| Sustained hits per cycle, four links offering every cycle | at least 3.6 | 3.672 over 10,000 cycles (standard error 0.011; 3.666 over 5,000,000 cycles, atc_top-bench-1) | bench `+test=workload` in atc_bank-route-9 | 3651608 |
| Page-run hits per cycle (reported, no target) | none | 1.769 | bench `+test=workload` in atc_bank-route-9 | 3651608 |
| Top global-route overflow | 0 | 0 (M3 to M5 at 0.15 and M6 and M7 at 0.05 of their tracks held back, against the platform's 0.25, specification 11.1) | atc_top-route-11 | 9733dd1 |
| Top setup and hold WNS on the global route, estimates, before any repair | 0 | -237.2 ps at SS, -9.8 ps at FF | atc_top-route-11 | 9733dd1 |
| Top port registers' clock arrival from their mean | at most 50 ps | met at every corner (sign-off clocks check); 15.0 ps at SS on placement estimates (atc_top-cts-7) | atc_top-route-11 | 9733dd1 |
| Top setup and hold WNS, routed, SS and FF | 0 | setup -256.1 ps at SS (4,487 endpoints), hold -5.5 ps at FF (22 endpoints), no repair after the tree | atc_top-route-11 | 9733dd1 |
| Top detailed-route violations | 0 | 0 after seven iterations; LVS passes | atc_top-route-11 | 9733dd1 |
| Top cells, synthesized, buffers and ties aside | 60,000 planned (check at most 90,000) | 67,152 | `signoff --only size` | 9733dd1 |
| Management clock, 250 MHz | met | setup +689.8 ps at SS in flat timing; its hold is not reported apart from the block's worst (-5.5 ps at FF, on clk) | atc_top-route-11 | 9733dd1 |
| Bank utilization | 52% | 53.7% routed | atc_bank-route-9 | c5663a7 |
| SLVT share per level | at most 25% | bank 11.6% routed (atc_bank-route-8), top 9.9% routed (layout check) | atc_bank-route-8, atc_top-route-11 | 810f109, 9733dd1 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 28 of 30, 18 of 20 (CI on a clean clone); bank 26 of 30, 17 of 20 (atc_bank-route-9) | `signoff --only mutants` | 66d8c58, 3651608 |
| Bank setup and hold, routed, SS and FF | 0 | -38.9 ps, +8.0 ps | atc_bank-route-9 | c5663a7 |
| Bank static drop | 1% | 0.86% | atc_bank-route-9 | c5663a7 |
| Line and branch coverage | 90% | top 100% and 100% (CI on a clean clone), bank 100% and 100% (atc_bank-route-9) | `signoff --only coverage` | 66d8c58, 3651608 |
| Static IR drop, both levels added | 3% per rail | 2.37% (bank 0.86%, top 1.51%), `make ir-split` | atc_bank-route-9, atc_top-route-11 | c5663a7, 9733dd1 |
| Power, workload activity | none | bank 52.4 mW (45.0 mW in the SRAMs); top 452.0 mW with its eight banks | atc_bank-route-9, atc_top-route-11 | c5663a7, 9733dd1 |
| CI time | about 20 minutes | 842 s on a clean clone with an empty HOME beside a detailed route (1,117 s in ci-time-1) | `.ci/run` | 66d8c58 |
| Both levels pass sign-off, flat timing closes | SIGNOFF PASS | bank FAIL (25 checks pass; slack, electrical and clocks open); top FAIL (14 checks pass, slack and electrical open, DRC without a verdict, checks against the RTL not run); flat timing fails (setup -260.6 ps at SS, hold -5.5 ps at FF) | atc_bank-route-9, atc_top-route-11 | 3651608, 9733dd1 |

Cell counts: the routed bank has 24,228 cells (19,972 logic cells in its
synthesized netlist, atc_bank-route-9). Sign-off counts 67,152 cells in the
top's synthesized netlist with buffers and ties aside, 12% over the planned
60,000 and within its check's 90,000, because of the return columns and
their stations (specification, section 1.1). The routed top has 82,017
cells besides fill and taps (atc_top-route-11), so eight banks and the top
hold about 276,000 cells.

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
| `make signoff` | both levels through the flow to GDS (the bank with its ECO stage), the hand-off views of both levels (`make bank-views`, `make top-views`: LEF, Liberty for SS, TT and FF, GDS, netlist, SPEF, SDC), then the sign-off command on each level and the project's own checks (flat timing, scan shift, four-state simulation of the final netlists, layout check, drop split); the routed picture of the top (`make top-final-image`) |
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
