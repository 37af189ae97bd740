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

![Top level of the present RTL routed after its last repairs (atc_top-route-24)](runs/atc_top-route-24.png)

The placed top is pictured in `runs/atc_top-place.png`, the routed top of
the RTL before the repairs (atc_top-route-17) in `runs/atc_top-route.png`, the signed-off
bank of the present RTL (atc_bank-route-27, commit 0f5dead) in
`runs/atc_bank-route.png`, the bank of the RTL before the oldest-owner
pick (atc_bank-route-18) ahead of its ECO in `runs/atc_bank-route-18.png`,
and the routed top of the present RTL ahead of its ECO (atc_top-route-23)
in `runs/atc_top-route-23.png`.

## Status

The RTL of this commit repairs the RTL of the layouts described below in
eight ways (commits a5406b4, f29aba8, 2350cee, 9ef9b2d and 1152fd9):

* A stored translation is held for every lookup of its link that waits in
  its set when the completion is stored, so no miss of that link takes the
  way before they have replayed (specification 5.7).
* A link's next owner in a set is its oldest lookup waiting there. The
  slots of a link keep their arrival order, a miss takes a way only when no
  older lookup of its link waits in the set, and replays go oldest first,
  so a waiting lookup owns the way after at most one request of each older
  lookup of its link in that set (specification 5.7).
* A link's unsent owners in a bank are asked oldest first, so a miss is
  asked after at most one request of each older unsent owner of its link
  in the bank, however fast the link's later misses come (specification
  5.3).
* A translation request counts as sent only once it is on `atsreq`, so a
  completion that arrives while the request still waits for an `np` credit
  is dropped and counted.
* A completion that left the fill queue ahead of a walk is not marked stale
  by it, so a completion sent before an invalidation of its link is stored
  (specification 6.1).
* `INJECT` commands wait in the register block per bank, and a second write
  no longer replaces a command that its bank has not taken.
* The inbound, fill queue and ATS request credit loops run at the rates of
  specification section 4 (0.8 completions a cycle for a link, one fill
  every two cycles to a bank with three fill queue entries, one request of a
  link every 6 cycles from each bank).
* With six banks, the bank index is independent of the set index.

Each repair has a test in the testbench that fails on the RTL before it
(commits 7352169, 91295cd, 10593c8, 7f790ea and b4d3a3d), commit 9e49245
tests the arrival order in every bank and link, and the protocol models follow the
repaired bank (commits 0ef36ad and e4ec4b2). The bench gives the same
figures on this RTL as before the repairs of 9ef9b2d (3.674 hits a cycle,
latency 11, worst under load 34).

The first layout of the repaired bank missed setup by 44.0 ps on paths
that the repairs added (atc_bank-route-13). Commits fb0315c and 357d62d
retime the bank's read stage at their cause: the compare register takes
the replaying slot as a one-hot register and the way and flags of the
link's owner from the read stage, which the set interlock allows
(specification sections 7 and 15), and a walk's release is matched behind
a register (`runs/atc_bank-route-14.rst`). The bank of that RTL (commit
530a706, before 9ef9b2d), built from an empty build folder
(atc_bank-route-15, `runs/atc_bank-route-15.rst`), passes its sign-off:
setup +2.3 ps at SS, hold +5.8 ps at FF, no slew over, 0.86% static drop
(SIGNOFF PASS, 28 checks, with `--record`). Its top (atc_top-route-18)
routed clean and was stopped in its ECO.

The bank of the present RTL passes its sign-off (atc_bank-route-27,
`runs/atc_bank-route-27.rst`): built by `make bank-views` from an empty
build folder at commit 0f5dead, SIGNOFF PASS with 28 checks (with
`--record`), setup +15.0 ps at SS, hold +6.1 ps at FF, no pin over its
slew limit, 0.86% static drop, 54.4 mW. Its scan shift passes (2 of 2
chains), and its layout check misses utilization only (58.8% routed
against about 52%, row `bank-utilization`). After its ECO and threshold
swaps the bank has three stages of its own:

* a clock-pin stage (`flow/common/clock_move.tcl`, settings in
  `flow/atc_bank/clock.mk`) that hangs the port registers named in
  `flow/atc_bank/clock_moves.tcl` on leaves near the tree's median, buffers
  the clock gates that drive channel branches and puts repeaters on nets
  over the slew limit, in two passes, the second on the first's extraction;
* threshold swaps again on its result;
* last repairs (`flow/common/trim.tcl`, settings in `flow/atc_bank/trim.mk`,
  named pins in `flow/atc_bank/trim.tcl`), which read the SDC again with
  the tree built, so that the port budgets refer to the register that
  sign-off picks, move a port's hold cell behind the input buffer of a
  clock gate's enable, split a leaf over the clock slew limit, put
  repeaters on data pins over 300 ps, and repair hold on their own
  extraction in a second pass.

The lists of `flow/atc_bank/clock_moves.tcl` and `flow/atc_bank/trim.tcl`
name cells of the layout of commit 0f5dead; a change upstream of those
stages needs them read again from that layout's sign-off.

The top of this RTL is built through its last repairs on the views of
atc_bank-route-29, which repeats atc_bank-route-27 and passes sign-off
(atc_top-route-24, `runs/atc_top-route-24.rst`, commit e567537). Its
sign-off's timing and electrical groups pass: setup +12.5 ps at SS, hold
+5.5 ps at FF, +13.9 ps at TT and +22.4 ps at SS, in both modes. Its scan
shift (20 of 20 chains), layout check (SLVT 12.1%) and the four-state check
of the final netlists pass. Flat timing across both levels, run by
`scripts/flat_timing.sh` on the netlist and parasitics of that partial
sign-off and the bank's sign-off of atc_bank-route-29, passes in all eight
placements at SS and FF in both modes (setup +12.5 ps at SS, hold +5.5 ps
at FF), and the bus plan tables in `doc/generated` are written from it
(the register port +1,219.7 ps at SS). Its whole sign-off, the record of
its figures (row `atc_top:record:power_mw`) and the drop split have not yet
run on it, so signoff/pending keeps the row `layout-repaired-rtl`.

After its ECO and threshold swaps the top ends with last repairs (`TOP_TRIM`
in `flow/atc_top/trim.mk`, run through `flow/atc_top/trim.tcl` and
`flow/common/trim.tcl`): hold repair on the previous stage's extraction, a
route of every signal net and an extraction, in passes, until a pass's own
extraction meets hold at the flow's corners; the stage fails if the fourth
still misses. The ECO's clock-pin stage upsizes one buffer of column 1's
gate tree at the top, and the new route of its net clocks the return
buffer of column 0, row 0 about 22 ps later; the last repairs meet the
hold misses that this gives on the data side, and the late branch is
listed under `weakness-top-eco-clock-upsize`.

## Layouts of the RTL before the repairs

Both levels pass their sign-off, and flat timing of the two levels closes,
on the layouts of atc_bank-route-12 (commit 3dffdc2) and atc_top-route-17
(commit 7990926). Those layouts were built in stages over several commits on
one build folder: the top's synthesis, floorplan and placement are those of
release-1, its tree, route and ECO those of atc_top-route-16 (commit
e98723c), and its threshold swaps those of atc_top-route-17. No single
`make signoff` from an empty build folder has made them yet, so they are
not a release. Release 1.0 (commit 282b016, see below) is the last such
build, in which the bank passes its sign-off and the top does not. A
build from an empty folder, ended after the top's detailed route, repeated
the bank's views, the top's placement, its tree, its global route and its
detailed route byte for byte (`runs/atc_top-route-17.rst`).

The bank (atc_bank-route-12, which repeats atc_bank-route-11 exactly)
ends with SIGNOFF PASS, 29 checks passed: setup +1.5 ps at SS, hold +7.4
ps at FF, no slew over, 0.86% static drop. Its release bars pass as well
(`signoff run signoff/atc_bank.toml --release -j 6`, run again on that
layout at commit 4404f56: SIGNOFF PASS, 29 checks, the recorded figures
within their 2%).

The top (atc_top-route-17) ends with SIGNOFF PASS, 29 checks passed
(`signoff run signoff/atc_top.toml -j 11 --record`, 5,416 s, drc
included): setup +13.1 ps at SS, hold +0.8 ps at FF, port skew 27.8 ps,
454.0 mW, 1.51% static drop.

* The clock gate that release-1's tree stage left without a clock
  (`g_link[1].u_inval_engine.u_fifo.g_entry[1].u_gate.u_icg`) is clocked.
  A replay of the stage found that the tree builder itself drops that pin
  (atc_top-diag-2); the stage now hangs any sink that the builder leaves
  open on the nearest leaf of its own tree and stops if a clock pin has no
  net.
* Setup is repaired to a margin after the tree and on the global route,
  and the ECO repairs hold and slew and routes every signal net again. The
  detailed route lengthened the fill bus's wires (-17.9 ps at SS in
  atc_top-route-16), so a last stage gives the cells of the paths still
  under their margin a faster threshold flavour (165 cells, all to SLVT)
  and routes every signal net again, with no violation (atc_top-route-17).
* Paths into the partitions get 20 ps more margin in those repairs,
  because the bank's timing views carry none of its derates in their setup
  arcs: flat timing had read the fill bus 18.7 ps below the top's
  sign-off.

Flat timing across both levels, on extracted parasitics in all eight
placements, passes at SS and FF in both modes: setup +7.1 ps at SS, hold
+2.1 ps at FF, every register clocked, and every partition budget
confirmed. Scan shift (22 of 22 chains), the four-state check of the final
netlists, the layout check and the drop split (2.37%) pass. The table gives
each target of the specification against the measured figure and the run
and commit behind it. Its bank figures are those of the present RTL
(atc_bank-route-27), and its top, flat timing and drop split figures those
of the RTL before the repairs (atc_top-route-17).
The rows of `signoff/pending` are the seven listed weaknesses of the design
(the surviving mutants of both levels, a limit of the reset test and the
late clock branch of the top's ECO among them), the layout of the present
RTL that has not been signed off, and its power record.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Hit latency, east input register to west output register | at most 11 cycles | 11 cycles (worst under sustained load 34) | bench `+test=workload` in the sign-off of atc_top-route-17 | 7990926 |
| Sustained hits per cycle, four links offering every cycle | at least 3.6 | 3.674 over 10,000 cycles (standard error 0.008; 3.666 over 5,000,000 cycles before the stations, atc_top-bench-1) | bench `+test=workload` in the sign-off of atc_top-route-17 | 7990926 |
| Page-run hits per cycle (reported, no target) | none | 1.821 | bench `+test=workload` in the sign-off of atc_top-route-17 | 7990926 |
| Sustained hits per cycle with six banks, workload of Interface Specification 9.2 | 3.3 on average over warm sets | 3.349 mean over the warm sets of seeds 1 to 60, single runs 3.277 to 3.409 (4 of 60 under 3.3); 3.361, 3.362 and 3.378 at seeds 1 to 3 | atc_top-six-seeds-1 (the build of `make bench-six`) | bc8bbbd |
| Completions a cycle on one link, controller timed as specification 4.1 | 0.8 | 0.800 | bench `+test=credits` (cpl_rate) | 91295cd |
| Fills a cycle to one bank | 0.5 | 0.500 from one link, 0.497 from four | bench `+test=credits` (fill_rate) | 91295cd |
| Translation request of a miss behind its link's other misses in one bank | after at most one request of each older unsent owner of the link (specification 5.3) | worst 112 cycles from acceptance with six banks, against the testbench's bound of 156; every link in every bank asked in arrival order | `make bench-six` and bench `+test=credits` (unsent_owner_order, owner_orders) in atc_top-mutants-1 | 42cfcb5 |
| Translation requests of one link from one bank | one every 6 cycles | 6.0 cycles apart (at most 7 where a fill, a replay or a second link takes the waiting file's read port, specification 4.1) | bench `+test=credits` (ats_spacing) | 91295cd |
| Top global-route overflow | 0 | 0 (M3 to M5 at 0.15 and M6 and M7 at 0.05 of their tracks held back, against the platform's 0.25, specification 11.1) | atc_top-route-16 | e98723c |
| Top setup and hold WNS after the tree, placement estimates, after repair | 0 | +3.9 ps at SS (repaired to a 20 ps margin), -3.0 ps at FF | atc_top-route-16 | e98723c |
| Top setup and hold WNS on the global route | 0 | -11.9 ps at SS before the repair there and +20.2 ps after it; hold -12.6 ps at FF (repaired by the ECO) | atc_top-route-16 | e98723c |
| Top port registers' clock arrival from their mean | at most 50 ps | met at every corner (sign-off clocks check, 16 of 16; port skew 27.8 ps at SS, 20.5 ps at TT, 16.8 ps at FF) | sign-off of atc_top-route-17 | 7990926 |
| Top setup and hold WNS, routed, SS and FF | 0 | present RTL: setup +12.5 ps at SS, hold +5.5 ps at FF, both modes, after the last repairs (sign-off timing and electrical groups only); RTL before the repairs: setup +13.1 ps at SS, hold +0.8 ps at FF (whole sign-off) | atc_top-route-24 (sign-off `--only slack,electrical,clocks`); sign-off of atc_top-route-17 | e567537, 7990926 |
| Top detailed-route violations | 0 | 0 after eight iterations, 0 after the ECO's reroute of every signal net and 0 after the swaps' reroute of every signal net (eight iterations each); LVS and drc pass | atc_top-route-16, atc_top-route-17 | e98723c, 7990926 |
| Top cells, synthesized, buffers and ties aside | 60,000 planned (check at most 90,000) | 69,221 (73,982 with buffers and ties) | `signoff` size check in atc_top-route-17 | 7990926 |
| Bank utilization | 52% | 58.8% routed for the present RTL (cells 4,725 um2, macros 6,086 um2), over the layout check's 48% to 56%, listed under row `bank-utilization`; 56.3% at global placement (`make floorplan-check`, which prints it as pending and does not fail on it) | layout check of atc_bank-route-27; floorplan check in ci-time-16 | 0f5dead; 103ce06 |
| SLVT share per level | at most 25% | bank 9.3% (2,939 of 31,733 cells), top 12.1% routed (10,764 of 88,706 cells, layout check) | atc_bank-route-27, atc_top-route-24 | 0f5dead, e567537 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 26 of 30, 19 of 20 on the present RTL; bank 27 of 30, 17 of 20 (survivors in signoff/pending) | `make mutants` (atc_top-mutants-1) and the sign-off of atc_bank-route-27 | 42cfcb5, 0f5dead |
| Bank setup and hold, routed, SS and FF | 0 | setup +15.0 ps at SS, hold +6.1 ps at FF | sign-off of atc_bank-route-27 | 0f5dead |
| Bank slew and clock-pin slew | Liberty limits, 60 ps at TT | none over (sign-off electrical and clocks checks; the leaf that read 67.7 ps at TT before the last repairs is split) | sign-off of atc_bank-route-27 | 0f5dead |
| Bank static drop | 1% | 0.86% on VDD, 0.75% on VSS | sign-off of atc_bank-route-27 | 0f5dead |
| Line and branch coverage | 90% | top 100% and 100%, bank 100% and 100% | sign-off of atc_top-route-17 and atc_bank-route-27 | 7990926, 0f5dead |
| Static IR drop, both levels added | 3% per rail | 2.37% (bank 0.86%, top 1.51%), `make ir-split` | atc_bank-route-12, atc_top-route-17 | 3dffdc2, 7990926 |
| Power, workload activity | none | bank 54.4 mW; top 454.0 mW with its eight banks (419.0 mW in the banks) before the repairs | atc_bank-route-27, atc_top-route-17 | 0f5dead, 7990926 |
| CI time | about 20 minutes | 941 s on a clean clone with only PATH and an empty HOME, beside the bank's flow; 1,097 s on deb4820 beside the top's drc (ci-time-2); 1,083 s on e98723c beside the top's tree and global route; 1,107 s on a21727a; 1,090 s on 64b0921 beside the top's flow in another build folder ; 1,567 s on 91295cd beside the bank's detailed route (ci-time-3); 1,195 s on bf06bc7 beside the bank's ECO (ci-time-4); 1,256 s on c06c5c8 beside the bank's ECO (ci-time-5); 1,579 s on 52a04d2 beside the top's global route (ci-time-6); 1,450 s on 5ed1d50 beside the top's detailed route (ci-time-7); 1,591 s on 78e91f3 beside the top's ECO (ci-time-8); 1,718 s on 5db3cf7 beside the bank's ECO (ci-time-11); 1,721 s on c037a2f (ci-time-12); 1,978 s on dc999ca beside the bank's ECO (ci-time-13); 1,451 s on 8afe1d9 beside the bank's flow (ci-time-17); 1,390 s on dd5d59b beside the top's detailed route (ci-time-18); 1,313 s on d7a5117 beside the top's ECO (ci-time-19); 2,118 s on 8fccd85 beside the bank's layout (ci-time-20); 2,087 s on df69107 (ci-time-21); 1,801 s on adc5a3a beside the bank's layout (ci-time-22) | `.ci/run` | 3dffdc2, deb4820, e98723c, a21727a, 64b0921, 91295cd, bf06bc7, c06c5c8, 52a04d2, 5ed1d50, 78e91f3, 5db3cf7, c037a2f, 8afe1d9, dd5d59b, d7a5117, 8fccd85, df69107, adc5a3a |
| Both levels pass sign-off, flat timing closes | SIGNOFF PASS | bank SIGNOFF PASS (29 checks); top SIGNOFF PASS (29 checks); flat timing passes in all eight placements at SS and FF in both modes (setup +7.1 ps at SS, hold +2.1 ps at FF); scan shift (22 of 22 chains), the layout check, the four-state check of the final netlists and the drop split pass; not yet from one `make signoff` in an empty build folder. Present RTL: bank SIGNOFF PASS (29 checks, atc_bank-route-29); top not yet signed off (timing and electrical groups pass); flat timing passes in all eight placements at SS and FF in both modes (setup +12.5 ps at SS, hold +5.5 ps at FF) on the partial sign-off's netlist and parasitics | atc_bank-route-12, atc_top-route-17; atc_bank-route-29, atc_top-route-24 | 3dffdc2, 7990926; a9dbf10, e567537 |

Cell counts: the routed bank has 24,601 cells (atc_bank-route-12). Sign-off
counts 69,221 cells in the top's synthesized netlist with buffers and ties
aside (73,982 with them), 15% over the planned 60,000 and within its check's
90,000, because of the return columns, their stations, the registered
grants and the west spare registers (specification, section 1.1). The
routed top has 88,363 cells (atc_top-route-17), so eight banks and the top
hold about 285,000 cells.

## Release 1.0

Release 1.0 is commit 282b016, built by release-1 (`runs/release-1.rst`)
from an empty build folder. It holds:

* the RTL of both levels, with its testbench, reference
  model, unit benches and Murphi models;
* the flow of both levels to GDS, with the bank's ECO and the top's ECO
  (hold and slew repair with a full reroute);
* the hand-off views that `make signoff` writes for both levels: GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF and SDC by mode;
* the specification, interface specification, integration notes, bus plan
  and design review in `doc/`, and the records of every run in `runs/`.

The bank is signed off. The top is not, and its layout has the unclocked
clock gate described above: release 1.0 is a reference for integration
(outline, pins, views, budgets), not a layout to tape out. The later top of
atc_top-route-17 (commit 7990926) clocks that gate and passes its sign-off,
but was built in stages, not by one `make signoff` from an empty build
folder.

## Using the repository

The tools are those of the machine image: Yosys with read_slang,
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, and the sign-off command `signoff`, which is the project's
sign-off and is needed for the tests. `rumur` (Debian) runs the protocol
models; `make model` installs it when it is missing.

| Command | What it does |
|---|---|
| `make test` | the landing checks that `.ci/run` calls, about 19 minutes on 8 cores when the machine is otherwise idle: lint, the testbench on RTL at both levels (`signoff run --only lock,design,bench`), the six-bank workload and the unsent-owner test (`make bench-six`), coverage at both levels, mutants of the top, the four-state check of the RTL and its self-test, the bank's flow through global placement with its supply, macro and constraint check and the floorplan and scan check, and `signoff run --early` on the bank's global placement and on the synthesized top; they run in three lanes (mutants on 6 cores, the flow on one, the simulations on one) (run ci-time-1) |
| `make model` | the Murphi models of the protocol and of the bank pipeline, eight configurations and twelve runs with one rule switched off (17 min 35 s at 4 threads at commit 0ef36ad) |
| `make bank-place`, `make top-place` | the physical flow of each level to detailed placement (`make bank-gpl`: the bank to global placement, as in CI) |
| `make signoff` | both levels through the flow to GDS (the bank with its ECO, threshold-swap, clock-pin and last-repair stages, settings in `flow/atc_bank/eco.mk`, `flow/atc_bank/swap.mk`, `flow/atc_bank/clock.mk` and `flow/atc_bank/trim.mk`), the hand-off views of both levels (`make bank-views`, `make top-views`: LEF, Liberty for SS, TT and FF, GDS, netlist, SPEF, SDC), then the sign-off command on each level and the project's own checks (flat timing, scan shift, four-state simulation of the final netlists, layout check, drop split); the routed picture of the top (`make top-final-image`). The top's ECO stage (`TOP_ECO` in `mk/flow.mk`, settings in `flow/atc_top/eco.mk`) repairs hold and slew on the routed top and routes every signal net again, at 12 threads; its setup repair is off (GRT-0703, atc_top-route-15). Setup is repaired to a margin after the tree and on the global route, and after the ECO by the stage of threshold swaps (`TOP_VT_SWAP` in `mk/flow.mk`, `flow/common/vt_swap.tcl`), which gives cells of the paths under their margin a faster flavour and routes every signal net again, at 12 threads (atc_top-route-17). The top's last repairs (`TOP_TRIM`, `flow/atc_top/trim.mk`) then repair hold on the swaps' extraction in two passes, each routing every signal net again (not yet run on a layout) |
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
