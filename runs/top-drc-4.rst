..
   ===========================================================================
   top-drc-4.rst  Top DRC with the engine as a black box
   ===========================================================================

=============================================
Run top-drc-4: top DRC, engine as a black box
=============================================

This run judged the top layout of top-full-1 with
``signoff run signoff/portolan_tmo.toml --only drc`` at commit
``3360385``, whose configuration names the engine's own sign-off report.
Sign-off found that report, took the engine as a black box (its own DRC
passed in engine-full-6), and merged a 223 MB GDS where top-full-3 had
merged 272 MB. The rule decks stayed at a few GB each, against up to 18 GB
in top-full-3.

The run had not ended when this revision was landed, after 1 hour 45
minutes. Seven of its nine rule decks had ended, and none of their report
files held a marker:

=========== ======== ========
Deck        Ended    Markers
=========== ======== ========
extra1      03:39    0
extra2      03:58    0
extra3      04:11    0
extra5      04:18    0
wells       04:23    0
front       04:35    0
back        04:39    0
extra0      running
extra4      running
=========== ======== ========

The two decks left are the ones that had also not ended after nearly two
hours in top-full-2. The top therefore has no DRC verdict from sign-off
yet. The next top run should be given the machine alone for about three
hours. The picture of this layout is that of top-full-1,
``runs/pictures/top-full-1.png``.
