atc_top-cts-3: clock tree without insertion-delay balancing, with repair
=========================================================================

The tree of atc_top-cts-2's second kind (-no_insertion_delay, free branches
not delayed) was built with the hook's repairs, 8 threads. Setup repair on the
worst tenth of 3,103 missing endpoints took 992 s and ended at -77.3 ps with
60 endpoints left missing::

    final |      14 |    1023 |      170 |     10 |    87 |    +0.0% |  -77.292 |     -146.7 |    -1842.1 |     60 | g_link\[3\].u_link_queue.u_fifo.filled\[2\]$_SDFFE_PN0P_/D

Hold repair then found 9,805 endpoints missing, from -177.6 ps (TNS -354 ns),
most of them gated registers of the link queues and ATS request slots fed
from free registers, and the input registers of the links::

    [INFO RSZ-0046] Found 9805 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -177.649 | -353848.875 | g_link[2].u_inbound.in_data[98]$_DFF_P_/D
         3490 |     182 |       0 |            0 |    +0.2% | -66.096 | -60466.105 | g_link[3].u_link_queue.u_fifo.g_entry[4].entry[44]$_DFF_P_/D

The worst endpoint had stood at -66.1 ps for the last 550 iterations, and
with 9,805 endpoints to mend the run was stopped for time, about 20 minutes
into hold repair. The free branches are now delayed to the gated registers'
mean (atc_top-cts-2).
