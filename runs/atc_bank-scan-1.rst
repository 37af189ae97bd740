atc_bank-scan-1: scan shift through the routed bank's chains
============================================================

``scripts/scan_shift.py`` (the bank's half of ``make scan-shift``) was run on
the final netlist of atc_bank-route-6 (build/atc_bank/final.v) in Icarus,
four-state, with seed 1::

    Scan shift of atc_bank (icarus): build/atc_bank/final.v
    traced 2 chains through 4209 of 4209 scan flops, 24321 cells (0.9 s)
    shifted 2361 cycles, seed 1 (61.1 s)

    chain  clock     block    flops  latency  result
    0      clk       -         2105     2105  PASS
    1      clk       -         2104     2104  PASS

    SCAN SHIFT PASS: atc_bank, 2 of 2 chains pass

Both chains shift their full length with the latency that their flop count
gives. The top's half needs the top's final netlist and has not been run.
