DRC with the kit's extra rules
==============================

Sign-off leaves the kit's extra DRC rules out of a release of over 10,000
cells, and they take about an hour on this die, so the release runs did
not check them. ``signoff/zoom_channelizer_extra_rules.toml`` runs sign-off's
drc check alone, without ``--release``, on one GDS and its database
(``-D flow=FOLDER``), so the extra rules are included::

  signoff run signoff/zoom_channelizer_extra_rules.toml --only drc --out build/drc_extra/release_1_0

Release 1.0
-----------

On release 1.0's GDS and database (``build/zoom_channelizer``, built from
commit 773b672's flow, the database that ``runs/release_1_0_signed.rst``
signed off), in 57 min::

  PASS  drc          3 of 3 items passed, 3446 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
        note: density was not checked

The deck item reads "ran 862 KLayout rules", against 590 in the release
run, and no marker was found. The GDS held every wire and cell of the
database.

Release 1.1
-----------

On release 1.1's GDS and database (``-D flow=build/release_1_1/zoom_channelizer``,
the ECO of ``runs/release_1_1_eco.rst``), in 53 min::

  PASS  drc          3 of 3 items passed, 3168 s

Again 862 rules ran and no marker was found, and the GDS held every wire
and cell of the database. A first run on an earlier trial of the ECO was
stopped before it ended, since that trial's database was replaced.

On release 1.2's GDS and database (the second run's, whose layout the
clean-checkout release run rebuilt byte for byte)::

  signoff run signoff/zoom_channelizer_extra_rules.toml --only drc --out build/drc_extra/release_1_2
  PASS  drc          3 of 3 items passed, 1936 s

Release 1.3
-----------

On release 1.3's GDS and database (``runs/release_1_3.rst``), in 67 min
beside other runs::

  signoff run signoff/zoom_channelizer_extra_rules.toml --only drc --out build/drc_extra/release_1_3
  PASS  drc          3 of 3 items passed, 4028 s

862 rules ran and no marker was found, and the GDS held every wire and
cell of the database. This configuration does not run the project's
TM2.bR deck; the release run does.
