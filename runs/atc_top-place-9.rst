atc_top-place-9: placement density 0.60 with the channel blockages (not kept)
=============================================================================

From the floorplan of atc_top-route-6 (channel blockages), the top was placed
at a density of 0.60, given its tree (free branches left alone) with hold
cells in bulk and routed globally, in a scratch folder (6 threads, commit
e402938 with PLACE_DENSITY = 0.60 on the command line).

Placed timing at SS with ideal clocks::

    func   setup_wns_ps     -76.8 setup_tns_ps     -1573.0 hold_wns_ps    -16.8

After the tree and 7,753 hold cells (placement estimates)::

    worst slack max -241.63
    worst slack min -19.06

Global routing ended with twice the overflow of the same floorplan at 0.70
(790 gcells, atc_top-route-6)::

    M2             1576248        461857           29.30%             4 /  0 / 519
    M4             1767470        627361           35.49%             3 /  0 / 709
    M6             2438286        447578           18.36%             2 /  0 / 297
    Total         13965297       2271083           16.26%             9 /  0 / 1525

Spread thinner, the cells need more wire along the spine, and the demand on
its horizontal layers (M2, M4, M6) rose from 15.5% to 16.3% of the whole
die's resources while the vertical layers M5 and M7 stay near 10% and 1%. The
spine's overflow comes from the east-west wiring that its height has to
carry, not from the local density of the cells. Detailed routing was stopped
in its pin access, to leave the cores to atc_top-route-6.
