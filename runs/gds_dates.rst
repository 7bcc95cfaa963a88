GDS without dates
=================

The flow's GDS writer stamps each library and structure record with the time it was written, so two builds
of one DEF gave GDS files that differed in those dates alone, as the partition's GDS of releases 1.3 and 1.4 did.
``flow/gds_dates.py`` now copies the flow's GDS of each level, and of a metal-only change, with the twelve date
fields of every ``BGNLIB`` and ``BGNSTR`` record set to zero, and leaves every other byte as written. It fails
on a record that it cannot read.

The partition's routed DEF of the working build of commit 43e9a0a was streamed a second time, in a folder of its
own, by the flow's GDS step. The flow's two GDS files differed from byte 20 on, in the dates. The copies that
``flow/gds_dates.py`` wrote were the same file:

::

   gds dates: 250 records of .../6_final.gds set to zero in .../final.gds
   0598eb77219829b9...  6_final.gds of the build
   60bc33df4e0dcd34...  6_final.gds streamed again
   1bf4819edd5e5162...  final.gds of the build
   1bf4819edd5e5162...  final.gds streamed again

Two whole builds of the partition from the same committed files, in two build folders of commit efca8b3, also
gave the same DEF and the same GDS byte for byte. This comparison was run once, by hand, and is not one of the
project's checks.
