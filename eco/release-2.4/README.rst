Metal-only fixes of releases 2.3 and 2.4
========================================

These are the stages of the metal-only fixes of releases 2.3 and 2.4, as
they stand in the ``flow`` folder of commit d27f359 (release 2.4), copied
unchanged. The layout of release 3.0 is built whole from its RTL and no
longer needs them, so neither make nor CI reads this folder. They run from a
checkout of d27f359, where the Makefile includes them: ``base.mk`` rebuilds
release 2.2 from its commit, ``release23.mk`` release 2.3, and ``fix.mk``
with the ``fix_*`` scripts makes release 2.4 on release 2.3's routed
database. ``make r24`` runs them there.
