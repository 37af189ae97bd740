atc_top-synth-1: first synthesis of the top level
=================================================

The top's RTL was synthesized for the first time with ``make top-synth``, with
``NUM_BANKS`` at 8 and the bank kept as a black box. The settings are the
bank's (slow corner, LVT, RVT and SLVT, no stock adder map, DFFHQx4 in the
don't-use list). The run took 1 min 5 s.

1. Cell count
-------------

The counts below are the top's own cells; the eight bank instances are listed
apart.

======================================= ==========
Item                                    Count
======================================= ==========
Cells, bank instances included          54,672
Bank instances                          8
Buffers                                 4,038
Logic cells without buffers and ties    50,624
Flip-flops                              17,341
Clock gates (ICGx1)                     192
SLVT cells                              6,363 (11.6%)
Standard cell area                      8,757 um2
======================================= ==========

The tool's own line::

        54672 8.76E+03 cells

The top's own logic is 54,664 cells against the specification's 34,000, mainly
flip-flops of queues and buffers (17,341). With the bank's 20,406 the total at
eight banks is about 218,000 cells, against about 209,000 planned. Later RTL
edits gave 69,604, 66,554 and, for atc_top-place-3, 61,520 cells (17,975
flip-flops, 16.1% SLVT).

2. Diagnosis and fix
--------------------

The first attempt stopped in the SystemVerilog front end, because the bank's
RTL, read for the black box's ports, instantiates SRAMs and a clock gate that
the top's libraries did not define::

    fakeram_256x128 u_macro (
    ^~~~~~~~~~~~~~~
    Build failed: 4 errors, 0 warnings

With the SRAM views added the front end passed, but the black box then carried
the bank's generate names as parameters, which the timer cannot read::

    atc_bank #(
      .half(32'b00000000000000000000000000000001),
      .way(32'b00000000000000000000000000000011)
    ) \g_bank[0].u_bank  (
    [ERROR STA-0171] .../1_2_yosys.v line 275256, syntax error

The top's synthesis now reads a port-only model of the bank, written from the
bank's RTL by ``flow/atc_top/bank_ports.tcl``, so it needs neither the SRAM
views nor the bank's timing views, and CI can synthesize the top without
placing the bank.
