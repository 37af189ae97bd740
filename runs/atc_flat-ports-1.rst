atc_flat-ports-1: unread write data ports in the flat annotation check
======================================================================

Flat timing of atc_top-route-12 with atc_bank-route-10 ended every session
on its annotation check, and the bus plan script refused the same logs::

    parasitics: 25 unannotated and 0 partially annotated drivers with loads, 5477 without loads (build/flat/annotation.SS.func.rpt)
    FAIL: 25 driven nets without full parasitics
    FAIL: build/flat/SS.func.log: parasitics not fully annotated

The 25 drivers are the top's input ports ``reg_wdata[3]`` and
``reg_wdata[31:8]``, which no register field takes (Interface
Specification, section 5.2).

1. Cause
--------

The write data holding register of ``atc_reg_mgmt`` is 32 bits wide in the
RTL, and synthesis removes the 25 bits that nothing reads, so these port
bits have no load in the synthesized netlist and get no input buffer. In
the routed database each of their nets holds only its port, a placed pin on
M7, with no instance terminal and no wire, while a read bit has both::

    reg_wdata[3]: sigtype SIGNAL wire none iterms {} bterms 1 pins {{M7 231808 0 231840 69 status PLACED}}
    reg_wdata[2]: sigtype SIGNAL wire 70 iterms {input1471/A} bterms 1 pins {{M7 321664 0 321696 69 status PLACED}}

The extraction writes a net only where there is wire, so the SPEF names
these ports in its name map and port list but holds no ``*D_NET`` for them,
and the timer lists each one as an unannotated driver. The script's load
test looked the name up with ``get_pins``, which finds no top port, and so
counted every unannotated port as a driver with loads. The same test read
the net's pins at the driver's own level only. A top driver whose single
leaf load is inside a bank (``place17208/Y`` into
``g_bank[0].u_bank/req_valid``, loaded by ``hold4747/A``) therefore counted
as a driver without loads, and would have been passed had it lost its
parasitics.

2. Change
---------

A driver that the annotation report lists as unannotated is now exempt only
when its net reaches no load through the hierarchy (no leaf input pin and no
output port), or when it has no net at all. Each exempt driver is printed
with its reason, and any other unannotated or partially annotated driver
fails the check, as does a report line that the script cannot read. The bus
plan script reads the same summary, and requires every exempt line to give
a known reason and their number to match the summary. No names are listed in
either script. The drivers exempt in each session are given in the
following table.

============================ ====== ==========================================
Reason                       Count  Drivers
============================ ====== ==========================================
input port without a load        25 ``reg_wdata[3]``, ``reg_wdata[31:8]``
output not connected          4,837 the clock tree's dummy loads (``clkload*``)
net without a load              640 624 unused SRAM read bits, 78 in each bank
                                    copy, and 16 leaf buffers of the
                                    ``u_compare.s2_data_clk`` tree, two in
                                    each copy
============================ ====== ==========================================

The 5,477 drivers of the last two rows had been passed before as well.

3. Results
----------

The check was run on copies of the databases: the top's netlist, the
sign-off's extraction of the top (the same for SS and FF), and the bank's
netlist and SPEF. The flow's ``final.spef`` of the top holds the same values
with ``/`` as divider and escaped slashes, which the script's renaming of
the return columns does not match, so it was not used. Each session ran at 4
threads in 234 to 269 s and about 4.4 GB.

A copy of the top's SPEF without the nets of ``reg_wdata[2]`` and
``net17195`` (the bank 0 request net above) fails, at SS in func::

    parasitics: 1 unannotated and 1 partially annotated drivers with loads, 5502 exempt (.../annotation.SS.func.rpt)
    unannotated: reg_wdata[2]
    partially annotated: place17208/Y, loads without parasitics: g_bank\[0\].u_bank/hold4747/A
    FAIL: 2 driven nets without full parasitics

On the unchanged copies the annotation check passes in all four sessions::

    parasitics: 0 unannotated and 0 partially annotated drivers with loads, 5502 exempt (.../annotation.SS.func.rpt)
    exemptions by reason: input port without a load 25, output not connected 4837, net without a load 640
    exempt: reg_wdata[3]: input port without a load

The slack is unchanged, as the table shows. Flat timing still fails on
setup at SS and hold at both corners.

================================ =========================== ==========================
Figure                           Before                      After
================================ =========================== ==========================
Annotation                       FAIL, 25 drivers            pass, 5,502 exempt
SS func setup (endpoints)        -257.6 ps (755)             -257.6 ps (755)
SS func, SS shift hold           -15.7 ps (14)               -15.7 ps (14)
FF func setup                    +154.9 ps                   +154.9 ps
FF func, FF shift hold           -28.5 ps (39)               -28.5 ps (39)
Bus plan script on the logs      refused                     tables written
================================ =========================== ==========================

The bus plan script, on a cut report of ``scripts/bus_cut.tcl`` over the
copy of the routed top, wrote its tables to a scratch folder with two budget
rows not confirmed (``req_*`` and ``fil_*`` setup at SS). It refused the
logs of the previous script, the failing SS func log above, and a log with
one exempt line removed or its reason changed.

Not run: ``make flat-timing`` and ``make bus-plan`` on the build folder,
and sign-off. The tables in ``doc/generated`` were not written again.
