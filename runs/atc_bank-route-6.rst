atc_bank-route-6: the bank rebuilt through the ECO stage and signed off again
=============================================================================

The ECO stage of commit 0d7fa01 was run from the routed database of
atc_bank-route-5's flow (8 threads), the views written one corner a session,
and the whole sign-off run repeated with --record (-j 6). The final database
is the same file as atc_bank-route-5's (md5 da3e52dc...), the abstract the
same text, and so are the figures::

    SIGNOFF OPEN atc_bank (not signed off): 25 passed; open: slack, electrical
    setup/func/SS: -0.048418 ns, u_compare.s2_owner_match[3]$_SDFF_PN0_/QN to u_slots.slot_ready_error[33]$_SDFFE_PP0P_/D; 147 of 9084 endpoints miss, by 2.372 ns in all
    slew/func/SS: 47 pins over; worst _30436_/C 0.3501 ns (at most 0.32)

Clock latency 381 ps at SS, skew 80 ps, port skew 16 ps, clock slew 49 ps;
drop 0.859%; power 52.5 mW; no router or DRC violation.
