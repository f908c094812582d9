====
Runs
====

Each row is one run of the layout from the placed database on. Setup and hold are the worst
slack over every scene that the run read, in ns, on extracted wires where the run got that far,
and setup TNS is the sum over the endpoints of the worst scene. Overflow counts tracks over the
adjusted capacity after the last global route. Area is the cell area without fill. From run 16
on, the figures are those of release 1.1's ECO on release 1.0's database, and run 17 rebuilt
release 1.0 with run 13's figures. From run 23 on, they are those of the 130 MHz grade (release
1.2), a new layout at 7.692 ns on release 1.1's outline, and from run 28 on those of the 32-die
derivative (release 1.3), a new layout on its own outline, and from run 34 on those of the
spare cells (release 1.4) on release 1.1's routed database, from run 39 on those of the
metal-only fix (release 1.5) on release 1.4's, from run 43 on those of the low-power base
revision (release 1.6), a new layout on release 1.1's outline, and from run 47 on those of the
single-port queue derivative (release 1.7), a new layout on its own smaller outline, from run
51 on those of its bug-fix release 1.7.1, and from run 55 on those of release 1.7.2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Area (um2)
   * - `01 <01-clock-roots-by-net.rst>`_
     - Clock tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - `02 <02-first-route.rst>`_
     - Final report
     - -6.183
     - -21.3
     - 0.019
     - 2
     - 0
     - 684,181
   * - `03 <03-new-netlist.rst>`_
     - Final report
     - 0.770
     - 0
     - 0.005
     - 0
     - 0
     - 683,142
   * - `04 <04-port-buffers.rst>`_
     - Final report
     - 1.158
     - 0
     - 0.029
     - 0
     - 0
     - 685,872
   * - `05 <05-skew-bound.rst>`_
     - Final report
     - 1.099
     - 0
     - 0.063
     - 0
     - 0
     - 691,118
   * - `06a <06-estimates-from-rules.rst>`_
     - Final report
     - 1.084
     - 0
     - 0.073
     - 2
     - 0
     - 692,469
   * - `06b <06-estimates-from-rules.rst>`_
     - Final report
     - 1.081
     - 0
     - 0.045
     - 0
     - 0
     - 691,297
   * - `07 <07-wider-hold-margin.rst>`_
     - Final report
     - 1.074
     - 0
     - 0.102
     - 1
     - 0
     - 703,325
   * - `08a <08-hold-after-routing.rst>`_
     - Final report
     - 1.082
     - 0
     - 0.126
     - 0
     - 0
     - 700,289
   * - `08b <08-hold-after-routing.rst>`_
     - Final report
     - 1.080
     - 0
     - 0.099
     - 0
     - 0
     - 692,315
   * - `09 <09-held-port-buffers.rst>`_
     - Final report, partial sign-off passed
     - 1.076
     - 0
     - 0.099
     - 1
     - 0
     - 691,312
   * - `10 <10-first-signoff.rst>`_
     - Sign-off, PASS
     - 1.039
     - 0
     - 0.082
     - 1
     - 0
     - 695,498
   * - `11 <11-clean-checkout.rst>`_
     - Sign-off from a clean checkout, PASS
     - 1.039
     - 0
     - 0.082
     - 1
     - 0
     - 695,498
   * - `12 <12-races-and-feeds.rst>`_
     - Sign-off from a clean checkout, PASS; reference bench list short
     - 1.039
     - 0
     - 0.082
     - 1
     - 0
     - 695,498
   * - `13 <13-release-candidate.rst>`_
     - Sign-off from a clean checkout, PASS; release 1.0
     - 1.039
     - 0
     - 0.082
     - 1
     - 0
     - 695,498
   * - `14 <14-release.rst>`_
     - Release run on run 13's build, PASS
     - 1.039
     - 0
     - 0.082
     - 1
     - 0
     - 695,498
   * - `15 <15-extra-drc.rst>`_
     - DRC with the kit's extra rules on run 11's GDS, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `16 <16-eco1-layout.rst>`_
     - Release 1.1 ECO on run 13's database, sign-off PASS with ``--record``
     - 0.931
     - 0
     - 0.082
     - 0
     - 0
     - 698,656
   * - `17 <17-release-1.1-candidate.rst>`_
     - Sign-off from a clean checkout of both releases, PASS for ``nce`` and ``nce_eco1``
     - 0.931
     - 0
     - 0.082
     - 0
     - 0
     - 698,656
   * - `18 <18-release-1.1.rst>`_
     - Release run of ``nce_eco1`` on run 17's build, PASS
     - 0.931
     - 0
     - 0.082
     - 0
     - 0
     - 698,656
   * - `19 <19-extra-drc-eco1.rst>`_
     - DRC with the kit's extra rules on the ECO's GDS, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `20 <20-clean-checkout-signoff-1.6d.rst>`_
     - Sign-off from a clean checkout of both releases with sign-off 1.6d, PASS for ``nce`` and
       ``nce_eco1``
     - 0.931
     - 0
     - 0.082
     - 0
     - 0
     - 698,656
   * - `21 <21-release-runs-1.6d.rst>`_
     - Release runs of ``nce_eco1`` and ``nce`` on run 20's build, PASS
     - 0.931
     - 0
     - 0.082
     - 0
     - 0
     - 698,656
   * - `22 <22-strict-antenna-probe.rst>`_
     - A stricter antenna reading of release 1.1's GDS, 0 items
     - 
     - 
     - 
     - 
     - 
     - 
   * - `23 <23-130mhz-first-layout.rst>`_
     - 130 MHz grade, first layout: to the clock tree without the read plan, then to GDS with it,
       sign-off's timing groups PASS
     - 0.095
     - 0
     - 0.077
     - 25
     - 0
     - 
   * - `24 <24-130mhz-margin.rst>`_
     - 130 MHz grade with the setup margin, sign-off PASS with ``--record``
     - 0.535
     - 0
     - 0.057
     - 25
     - 0
     - 686,262
   * - `25 <25-extra-drc-130mhz.rst>`_
     - DRC with the kit's extra rules on the grade's GDS, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `26 <26-release-1.2-candidate.rst>`_
     - Sign-off from a clean checkout of all three releases, PASS for ``nce``, ``nce_eco1`` and
       ``nce_130mhz``
     - 0.535
     - 0
     - 0.057
     - 25
     - 0
     - 686,262
   * - `27 <27-release-1.2.rst>`_
     - Release run of ``nce_130mhz`` on run 26's build, PASS
     - 0.535
     - 0
     - 0.057
     - 25
     - 0
     - 686,262
   * - `28 <28-d32-first-layout.rst>`_
     - Final, sign-off slack and electrical, 1 track of overflow routed
     - 0.278
     - 0
     - 0.081
     - 1
     - 0
     - 
   * - `29 <29-d32-closing-layout.rst>`_
     - Final, sign-off slack, electrical, IR and power
     - 0.339
     - 0
     - 0.088
     - 0
     - 0
     - 1,100,209
   * - `30 <30-d32-signoff.rst>`_
     - Full sign-off of ``nce_d32`` with ``--record``, PASS
     - 0.339
     - 0
     - 0.088
     - 0
     - 0
     - 1,100,209
   * - `31 <31-release-1.3-candidate.rst>`_
     - Clean-checkout ``make signoff`` of bdbfe12, PASS at every IHP level
     - 0.339
     - 0
     - 0.088
     - 0
     - 0
     - 1,100,209
   * - `32 <32-release-1.3.rst>`_
     - Release run of ``nce_d32`` on run 31's build, PASS
     - 0.339
     - 0
     - 0.088
     - 0
     - 0
     - 1,100,209
   * - `33 <33-extra-drc-d32.rst>`_
     - DRC with the kit's extra rules on run 29's GDS, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `34 <34-spares-first-layouts.rst>`_
     - Spare plan and four trial layouts, sign-off timing groups; trial A failed hold and clocks
     - 0.919
     - 0
     - 0.070
     - 332 and 16
     - 0
     - 
   * - `35 <35-spares-signoff.rst>`_
     - Full sign-off of three spare candidates, the last with ``--record``, PASS
     - 0.917
     - 0
     - 0.085
     - 238 and 28
     - 0
     - 741,522
   * - `36 <36-release-1.4-candidate.rst>`_
     - Clean-checkout ``make signoff`` of cffee97, PASS at every IHP level
     - 0.917
     - 0
     - 0.085
     - 238 and 28
     - 0
     - 741,522
   * - `37 <37-release-1.4.rst>`_
     - Release run of ``nce_spares`` on run 36's build, PASS
     - 0.917
     - 0
     - 0.085
     - 238 and 28
     - 0
     - 741,522
   * - `38 <38-extra-drc-spares.rst>`_
     - DRC with the kit's extra rules on the spares' GDS, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `39 <39-eco2-layouts.rst>`_
     - Four metal-only layouts on release 1.4; A lost 0.145 ns on the address taps, B found a
       spare out of reach, C broke the clock rule's spacing, D signed off with ``--record``, PASS
     - 0.902
     - 0
     - 0.085
     - 0
     - 0
     - 741,522
   * - `40 <40-release-1.5-candidate.rst>`_
     - Clean-checkout ``make signoff`` of f0e96cb, PASS at every IHP level
     - 0.902
     - 0
     - 0.085
     - 0
     - 0
     - 741,522
   * - `41 <41-release-1.5.rst>`_
     - Release run of ``nce_eco2`` on run 39's build, PASS
     - 0.902
     - 0
     - 0.085
     - 0
     - 0
     - 741,522
   * - `42 <42-extra-drc-eco2.rst>`_
     - DRC with the kit's extra rules on the metal fix's GDS, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `43 <43-lp-layouts.rst>`_
     - Trials of the power measures, then two layouts with spares; the second signed off with
       ``--record``, PASS at 8.65 mW
     - 0.229
     - 0
     - 0.083
     - 13
     - 0
     - 724,247
   * - `44 <44-release-1.6-candidate.rst>`_
     - Clean-checkout ``make signoff`` of e381a67, PASS at every IHP level
     - 0.229
     - 0
     - 0.083
     - 13
     - 0
     - 724,247
   * - `45 <45-release-1.6.rst>`_
     - Release run of ``nce_lp`` on run 43's build, PASS
     - 0.229
     - 0
     - 0.083
     - 13
     - 0
     - 724,247
   * - `46 <46-extra-drc-lp.rst>`_
     - DRC with the kit's extra rules on the low-power base revision's GDS, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `47 <47-q1p-layouts.rst>`_
     - The single-port queue derivative, five layouts; D signed off with ``--record``, PASS at
       7.97 mW
     - 0.983
     - 0
     - 0.094
     - 4
     - 0
     - 739,655
   * - `48 <48-release-1.7-candidate.rst>`_
     - Clean-checkout ``make signoff`` of 55651ed, PASS at every IHP level, then exit 2 in
       release 1.7's hand-off steps, which passed one at a time on 233ccb9
     - 0.983
     - 0
     - 0.094
     - 4
     - 0
     - 739,655
   * - `49 <49-release-1.7.rst>`_
     - Release run of ``nce_q1p`` on run 48's build, PASS
     - 0.983
     - 0
     - 0.094
     - 4
     - 0
     - 739,655
   * - `50 <50-extra-drc-q1p.rst>`_
     - DRC with the kit's extra rules on the single-port queue derivative's GDS, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `51 <51-bugfix-layouts.rst>`_
     - The bug fixes: new layouts of releases 1.3, 1.6 and 1.7 (figures of ``nce_q1p``); the
       derivative's route shares and its constant net, sign-off failed only the record
     - 0.886
     - 0
     - 0.099
     - 8
     - 0
     - 750,583
   * - `52 <52-bugfix-record.rst>`_
     - Sign-off of releases 1.3.1, 1.6.1 and 1.7.1 with ``--record``, PASS at all three
     - 0.886
     - 0
     - 0.099
     - 8
     - 0
     - 750,583
   * - `53 <53-bugfix-clean-checkout.rst>`_
     - Clean-checkout ``make signoff`` of 18cb79a, PASS at every IHP level; the bench of 7491065
       put to sign-off's function checks after it
     - 0.886
     - 0
     - 0.099
     - 8
     - 0
     - 750,583
   * - `54 <54-extra-drc-bugfix.rst>`_
     - DRC with the kit's extra rules on the GDS of releases 1.3.1, 1.6.1 and 1.7.1, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `55 <55-reset-flush-layouts.rst>`_
     - The late-word fix: new layouts of releases 1.3.1, 1.6.1 and 1.7.1 (figures of
       ``nce_q1p``); ``nce_lp``'s DEF split one net at sign-off's extraction, and the flow now
       writes such a net again in connected order
     - 1.054
     - 0
     - 0.099
     - 12
     - 0
     - 737,160
   * - `56 <56-reset-flush-record.rst>`_
     - Sign-off of releases 1.3.2, 1.6.2 and 1.7.2 with ``--record``, PASS at all three
     - 1.054
     - 0
     - 0.099
     - 12
     - 0
     - 737,160
   * - `57 <57-reset-flush-clean-checkout.rst>`_
     - Clean-checkout ``make signoff`` of c3c68c4, PASS at every IHP level, every DEF byte-equal
     - 1.054
     - 0
     - 0.099
     - 12
     - 0
     - 737,160
   * - `58 <58-extra-drc-reset-flush.rst>`_
     - DRC with the kit's extra rules on the GDS of releases 1.3.2, 1.6.2 and 1.7.2, PASS
     - 
     - 
     - 
     - 
     - 0
     - 
