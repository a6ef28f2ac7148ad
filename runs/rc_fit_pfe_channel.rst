RC fit of pfe_channel
=====================

The fit compares, for every net longer than 20 um, the capacitance that the
estimate gives at global route with the extracted capacitance of the routed
net, and requires 90% of the nets within 10%. The extracted value is the
total of the net's ``*D_NET`` line, which is its capacitance to ground plus
every coupling capacitor to other nets, without pins. Sign-off's timing reads
the same extraction with the coupling capacitors grounded at full value, so
this total is the wire load that the drivers see at sign-off. The flow's own
extraction after detailed route and the final one give the same total on every
long net of run P4, and sign-off extracts with the same rules.

Inputs are the global-route database, the routed database and its extraction
of run P4, in the partition's build folder, and the fit was run with
``make rcfit-pfe_channel RUN=P4``.

Diagnosis
---------

The global route's length is right. Per net, its length over the routed length
has a median of 1.018 (1.088 at the 90th percentile), so the gcell size is no
cause. The layers differ, since the global route puts half as much wire again
on M2 and a sixth less on M4 than the router does.

=====  =========  ===============
Layer  Routed um  Global-route um
=====  =========  ===============
M2     19,325     29,694
M3     45,646     45,267
M4     33,417     28,101
M5     15,363     14,576
=====  =========  ===============

The guides hold an M2 box in the gcell of every pin, and the fit finds -0.060
fF per pin, about 0.3 um of M2 that the router does not draw there. Vias are
not in the estimate at all, and the router places 0.80 per routed um at the
median. On the routed wires a term per via lifts a per-layer fit from 56.6% to
62.6% of the nets, and at global route the pin term stands in for it.

The main cause is coupling. It is 60% of a net's extracted capacitance at the
median (44% to 70% between the 10th and 90th percentiles), and it depends on
which tracks beside the net are taken, so the extracted capacitance per routed
um spreads from 0.147 to 0.210 fF/um. No set of per-layer values can follow
that: fitted on the exact routed lengths, per-layer values reach only 56.6% of
the nets, and with the global route's lengths the old least-squares fit fell
to 42.9%.

Fix
---

The estimate keeps the estimator's per-layer values and adds two terms per
net. The first is coupling by layer and density, which grows with the usage
over capacity of the gcells under the net's guides, measured against the
level's mean usage on that layer. The second is the pin term above. All values
are fitted with weights that fall off outside the 10% band, so that the
outliers no longer pull the bulk of the nets out of it.

=====  ==========  ========  ===============  ==========
Layer  C kit       C fitted  Coupling per     Mean usage
       (fF/um)     (fF/um)   usage (fF/um)
=====  ==========  ========  ===============  ==========
M2     0.1845      0.2041    +0.1976          0.819
M3     0.1540      0.1702    +0.2269          0.745
M4     0.1894      0.2029    +0.1620          0.703
M5     0.1716      0.1534    +0.2550          0.568
=====  ==========  ========  ===============  ==========

M1, M6 and M7 carry under 1% of the wire and keep the kit's values.

Results
-------

=========================================  ======  ============  ===============
Values                                     Share   Median error  10% / 90% error
=========================================  ======  ============  ===============
kit                                        50.7%   -3.8%         -15.6% / +26.1%
old fit, per layer by least squares        42.9%   -7.1%         not recorded
per layer alone, weighted fit              56.6%   -0.7%         -12.7% / +27.1%
fitted, with coupling and pin terms        77.4%   -0.6%         -9.8% / +12.5%
bound, with the extracted coupling         89.6%   -0.5%         -7.2% / +7.7%
=========================================  ======  ============  ===============

::

  FAIL 77.4% of 2410 nets over 20 um are within 10% with the fitted values, 90% needed

The last row replaces the estimated coupling of each net with the
extraction's own and fits only the ground part on the global route's lengths.
It falls just short of 90%, so the rest of the error lies in the router's
choice of tracks and layers, which the global route does not know.

Open items
----------

The check still fails on run P4. The per-net terms are computed by the fit
from the global-route database, but the flow's stages do not add them to
their own estimate yet, and the kit keeps the platform's values. The top was
not fitted again, because run T4's route is unfinished and shorted.

Run P9
------

The same fit on the partition of record, whose south pins cover the whole
edge, with ``make rcfit-pfe_channel RUN=P9``:

=========================================  ======  ============  ===============
Values                                     Share   Median error  10% / 90% error
=========================================  ======  ============  ===============
kit                                        34.7%   -10.0%        -20.5% / +18.2%
per layer alone                            59.0%   -0.9%         -12.2% / +28.1%
fitted, with coupling and pin terms        81.6%   -0.4%         -9.1% / +10.4%
bound, with the extracted coupling         93.4%   +0.1%         -5.7% / +5.8%
=========================================  ======  ============  ===============

::

  FAIL 81.6% of 3519 nets over 20 um are within 10% with the fitted values, 90% needed

Here the bound lies above 90%, so the coupling term, not the router's
choices, is what falls short on P9. The check still fails, and the flow's
stages do not yet use the fitted terms.
