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

Run P18
-------

The partition of record is run P18. Its global-route database, routed
database and extraction were read from the run's build folder, and the fit
was run with ``python3 scripts/rc_fit.py --level pfe_channel --run P18`` and
``--grt``, ``--routed``, ``--spef`` and ``--kit`` pointing at them.

The compared capacitance is still the total of each net's ``*D_NET`` line,
its capacitance to ground plus every coupling capacitor at full value,
without pins. Sign-off grounds the coupling capacitors at full value, so this
total is the load that the drivers see there, and the estimate at global
route must stand in for it. The estimated value is the estimator's own wire
capacitance of the net with the fitted per-layer values, plus the per-net
terms that the fit adds.

With the fit as it was, P18 gave these figures:

=========================================  ======  ============  ===============
Values                                     Share   Median error  10% / 90% error
=========================================  ======  ============  ===============
kit                                        32.1%   -11.2%        -21.5% / +16.7%
per layer alone                            58.4%   -0.7%         -12.3% / +28.3%
fitted, with coupling and pin terms        82.6%   -0.4%         -8.7% / +10.4%
bound, with the extracted coupling         93.5%   +0.1%         -5.8% / +5.5%
=========================================  ======  ============  ===============

::

  FAIL 82.6% of 3488 nets over 20 um are within 10% with the fitted values, 90% needed

The 138 long nets that it left out are split clock nets, which the route
stage renames to ``NAME_net`` and which the global-route database still has
under ``NAME``.

Diagnosis
~~~~~~~~~

The coupling was attributed to layers by extracting P18's routed database
again in a separate build folder with the same rules. The SPEF was identical
to P18's apart from its date. An internal node of OpenRCX carries the id of
the wire shape of its resistor, and that shape gives the layer. Over all nets,
69% of the coupling lies between wires on the same layer (M3 26%, M4 21%, M5
16%, M2 6%), 16% touches a via, 10% is between wires on different layers and
5% is at pins. On a long net the same-layer part is 46% of the extracted
total at the median.

The usage that the coupling term read is not the other nets' wire. The
global router writes as a gcell's usage its wires plus the capacity that the
layer adjustment (0.25) and the obstructions take from it, and that
reduction is most of it.

=====  =================  ==============  ========================
Layer  Capacity (tracks)  Usage (tracks)  Other nets' guide runs
=====  =================  ==============  ========================
M2     14.6               11.4            3.4
M3     15.9               11.8            5.0
M4     11.9               8.0             2.5
M5     11.9               7.7             1.7
=====  =================  ==============  ========================

The values are means over the gcells with capacity. Along the routed wires, the
same-layer coupling per um still follows the stored usage (correlation 0.54
on M3, 0.45 on M4, 0.55 on M5, none on M2), and it rises steeply up to a
usage of about 0.75 and slowly above. The nets outside 10% are mostly nets
whose neighbour on the next track is decided by the router. For example,
``_00215_`` has 13.7 um of M3 through gcells at 0.45 usage and only 0.002
fF/um of coupling on M3, while ``_00090_`` has 21.7 um of M5 at 0.66 usage
and 0.158 fF/um, 2.22 fF of it to the single net ``_00091_``. Of the long nets whose routed layers differ from the
global route's by under 3% of their length, 22% lie outside 10%. Of those
that move more than 30% of their length to another layer, 53% do.

To find a predictor, candidate terms were computed from P18's global-route
guides and grid for every long net, fitted on half 0 of the nets and checked
on half 1. These figures come from this analysis outside the check, whose
scripts are not in the repository.

==============================================================  ===============
Terms fitted on half 0                                          Share of half 1
==============================================================  ===============
gcell usage, as the fit had it                                  82.2%
usage over guide runs only, its square or root, or a knee        81.8% to 82.3%
other nets' guide runs, or the longest shared run               80.0% to 82.4%
pin count of the gcells                                         81.4%
usage, other nets' runs and usage below and above               83.4%
every term above in one linear fit (64 columns)                 83.9%
routed lengths, with the grid's usage along the routed wire     88.0%
routed lengths, with the routed usage as well                   89.1%
global-route lengths, with the extracted coupling (bound)       93.2%
==============================================================  ===============

No measure of the gcells at global route gets past about 84%. Even the
routed layer lengths with the usage counted on the routed wires themselves
reach only 89%. The rest is the choice of track, which sets whether a long
neighbour lies on the adjacent track, and the global route does not know it.
Nothing in P18's global-route data allows 90% of the nets within 10%.

Fix
~~~

The fit keeps the usage term and adds two terms per layer, each in
proportion to the net's global-route length on the layer and to the excess
over the level's mean. The first is other nets' guide runs in the net's
gcells over the capacity, which counts wires without the capacity reduction.
The second is the usage of the layers below and above in the same gcells,
which covers the coupling across layers. The values are fitted on half 0 of
the nets, fixed by a hash of the net's name, and the check must pass on half
1 as well as on all nets. Split clock nets are now matched to their name at
global route, and a values file with a line that cannot be read fails before
any tool runs. The generated table of run P18 holds the values.

=====  =============  ==========  =======================
Layer  Usage (fF/um)  Other runs  Usage below and above
=====  =============  ==========  =======================
M2     -0.0232        +0.1285     +0.0923
M3     +0.0718        +0.0690     +0.0570
M4     +0.0687        +0.0799     +0.0467
M5     +0.1042        +0.0660     +0.0653
=====  =============  ==========  =======================

Each pin adds -0.0516 fF. The results on P18:

=========================================  ======  ===============  ============  ===============
Values                                     Share   Share of half 1  Median error  10% / 90% error
=========================================  ======  ===============  ============  ===============
kit                                        32.4%   33.5%            -11.2%        -21.4% / +16.2%
per layer alone                            59.6%   60.3%            -0.2%         -11.7% / +28.5%
fitted, with the three terms and pins      84.2%   83.4%            -0.6%         -8.7% / +8.9%
bound, with the extracted coupling         93.8%   93.5%            +0.1%         -5.8% / +5.5%
=========================================  ======  ===============  ============  ===============

::

  FAIL 84.2% of 3626 nets over 20 um and 83.4% of the 1886 in half 1 are within 10% with the fitted values, 90% needed

The fitted share rises by 1.6 points on all nets and the 90th percentile of
the error falls from +10.4% to +8.9%, but the check still fails.

Bad inputs
~~~~~~~~~~

The fitted values of P18 with the signs of the two new terms turned were
checked with ``--rc`` on the same databases and fail, with the share down
from 84.2% to 42.4%::

  FAIL 42.4% of 3626 nets over 20 um and 43.1% of the 1886 in half 1 are within 10% with the checked values, 90% needed

Because the right values fail too, this case shows only that the share
falls. The CI group of the fit now also gives it a values file whose
``runs_c`` has a layer without a value, which must fail with
``cannot read set runs_c`` before any tool runs. It did in ``make ci-rc-fit``.

Flow stages
~~~~~~~~~~~

The flow's stages still set only the kit's per-layer values and do not add
the per-net terms, so the check is not yet meaningful for the repair. They
were not changed, because 90% was not reached. For the stages to use the
terms, the usage, guide runs and per-layer lengths must be read after every
global route, and the terms must be added to each net's estimated wire
capacitance before timing. The estimator takes values per layer and per via
only. The repair estimates again every net that it changes, so terms added
once after the estimate would be lost on those nets unless they are added
again after each repair step. Neither this nor a change to the estimator was
tried. Any such change alters the partition's repair, so the flow from
global route and sign-off must then be rerun.

Not checked
~~~~~~~~~~~

Runs R1 and P9 and the top were not fitted again with the new terms. The
halves are one fixed split, and no other split was tried. The estimate step
of the fit now takes about 45 s on the partition, against 24 s before.
