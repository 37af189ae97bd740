atc_bank-check-layer: floorplan check on a wrong setting
========================================================

``scripts/check_floorplan.tcl`` was run once on a bad input to show that it
fails: the placed bank of that time (atc_bank-place-2's flow, rebuilt on
edited RTL) with a copy of the bank's flow settings in which the highest
routing layer was changed from M5 to M6 (``build/flow/config_wrong_layer.mk``). The command::

    CHECK_LEVEL=atc_bank CHECK_ODB=build/atc_bank/placed.odb \
    CHECK_CONFIG=build/flow/config_wrong_layer.mk \
    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

The script's own lines::

    MISS: highest routing layer is M6, not M5
    Die 150.12 x 126.36 um, core utilization 50.4% (cells 3179 um2, macros 6086 um2)
    Chain 0: 1955 flops on clk, ends at u_fill_input.input_entry\[101\]$_DFF_P_
    Chain 1: 1955 flops on clk, ends at u_input.u_queue.g_entry\[1\].stored\[93\]$_DFF_P_
    FLOORPLAN CHECK FAILED: 1 misses

It exited with status 1. The same database with the committed settings
passes.

The check holds the partition to about 52% utilization (within 4 points), the
SRAM band along the south edge with each mirrored SRAM facing an upright one
across a channel, the register files within 10 um of the pin edge, no cell
inside a macro's keep-out, every signal pin on the north edge on M5 and the
supply pins on M5, M2 to M5 for routing, and every scan flop on a chain that
runs from its scan input to its scan output on one clock and does not end on
a synchronizer's first stage.
