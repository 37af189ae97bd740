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

![Bank partition after placement](runs/bank_placed.png)

The design is **not signed off**. The table gives each target of the
specification against the measured figure and the run that measured it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit latency, east input register to west output register | at most 11 cycles | 9 cycles | `+test=workload`, bench |
| Sustained hits per cycle, four links offering every cycle | at least 3.6 | 3.704 | `+test=workload`, bench |
| Page-run hits per cycle (reported, no target) | none | 1.938 | `+test=workload`, bench |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | bank placed, see runs/ | placement only |
| Management clock | 250 MHz | not yet timed | none |
| Partition utilization | 52% | see runs/ | placement only |
| SLVT share per level | at most 25% | see runs/ | placement only |
| Static IR drop (1% bank, 2% top) | 3% per rail | not yet measured | none |
| Both levels pass sign-off, flat timing closes | SIGNOFF PASS | not yet | none |

## Using the repository

The tools are those of the machine image: Yosys with read_slang,
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, and the sign-off command `signoff`, which is the project's
sign-off and is needed for the tests. `rumur` (Debian) runs the protocol
models.

| Command | What it does |
|---|---|
| `make test` | the landing checks that `.ci/run` calls: lint, the testbench on RTL at both levels through `signoff run --only lock,design,bench`, mutants, the bank's flow through global placement with the floorplan check, and `signoff run --early` on both levels |
| `make model` | the Murphi models of the protocol and of the bank pipeline |
| `make bank-place`, `make top-place` | the physical flow of each level to placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

`designs/*.json` are written by `scripts/design_json.py`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `bank/`, `top/` |
| `tb/` | the top-level testbench, its reference model and the SRAM models |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, bus plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | test inputs written here (`cases/`) and taken from elsewhere (`fixtures/`) |
