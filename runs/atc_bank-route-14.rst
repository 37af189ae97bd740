atc_bank-route-14: the bank with the read stage's one-hot replay slot
====================================================================

The bank of commit fb0315c was built by ``make bank-views`` from its
synthesis on, at 8 threads, and stopped by hand in its detailed route,
because the global route missed setup by far more than the detailed route
and the ECO recover on this bank (atc_bank-route-13).

What changed
------------

Commit fb0315c answers the worst routed paths of atc_bank-route-13 at their
cause: the replaying slot is registered one-hot beside ``s1_slot``; the way
of the replaying slot and the way and filled flag of the link's owner go
into the compare register from the read stage; the owner's sent, stale and
ask flags are AND-OR over the link's slots with the registered owner match;
and lookups and completions have payload registers of their own.

Figures
-------

==================================== =====================================
Stage                                Result
==================================== =====================================
Tree, placement estimates            setup +7.3 ps, hold +6.0 ps
Global route, before its repair      -196.0 ps at the start of
                                     ``repair_timing``, 497 endpoints
Global route, after its repair       -62.5 ps, 5 endpoints below 0
==================================== =====================================

A timing run on the global route's database (estimated global-route
parasitics, slow corner) gave the paths that remained::

    u_slots.release_pending[6]   -62.5   from u_compare.s2_syndrome[17], the walk's
                                         clear of a way into every slot's release
    u_slots.slot_owner[40]       -23.4   from u_compare.s2_link (64 loads), the
                                         owner flags' select into the fill match
    u_slots.slot_way[25]          -4.8   same start
    u_compare.s2_owned[3]         +8.1   the path of atc_bank-route-13 (-44.0 ps)

The paths of atc_bank-route-13 in the compare register met. The walk's
release path had read -15.5 ps on the routed extraction of
atc_bank-route-13; here the cleared ways reached the release registers
through a 151 ps wire. Commit 357d62d therefore takes the owner's sent,
stale and ask flags into the compare register as well, and registers the
walk's filled owners and cleared ways ahead of the match with each slot's
way. atc_bank-route-15 is the build of that commit.
