.. ----------------------------------------------------------------------------
.. README.rst  Table of the physical runs
.. ----------------------------------------------------------------------------

====
Runs
====

Every run of the physical flow that decided something is listed below, with
a record of its own beside this table. Slack is setup at SS and hold at FF in
the func mode, with the 5% derates. Overflow is that of global routing, or of
a trial global route where a run stopped at placement. Area is standard-cell
area without taps and fill. Instances are those placed, without taps, fill
and SRAMs, or the synthesized cells for a run recorded at synthesis. A figure
that rests on a stand-in or an abstract view is marked as an estimate in its
record.

===== ======= =========== ======= ======= ======= ======== ===== ========== ========= ================================
Run   Level   Stage       WNS ps  TNS ps  Hold ps Overflow DRC   Area um2   Instances Record
===== ======= =========== ======= ======= ======= ======== ===== ========== ========= ================================
0001  top     placement   +228.1  0.0     -5.5    0        n/a   2,978      19,399    ``0001-top-standin.rst``
0002  tile    synthesis   n/a     n/a     n/a     n/a      n/a   1,458      11,830    ``0002-slice-first-synthesis.rst``
0003  tile    placement   +165.7  0.0     -11.7   0        n/a   1,518      11,521    ``0003-slice-placed.rst``
0010  tile    clock tree  +116.6  0.0     +0.9    n/a      n/a   1,633      12,382    ``0010-slice-clock-tree.rst``
0011  tile    route       +80.2   0.0     +3.8    0        0     1,635      12,407    ``0011-slice-routed.rst``
0012  tile    route       +97.0   0.0     +4.1    0        0     1,640      12,463    ``0012-slice-signoff.rst``
0013  tile    sign-off    +129.9  0.0     +2.8    0        0     1,637      12,446    ``0013-slice-sram-grid.rst``
0004  top     placement   +163.6  0.0     -517.9  0        n/a   3,096      20,223    ``0004-top-tile-abstract.rst``
0040  top     clock tree  +65.9   n/a     -90.0   0        n/a   3,285      n/a       ``0040-top-clock-trees.rst``
0041  top     gl. route   +9.8    0.0     +5.0    0        n/a   3,516      20,177    ``0041-top-routed-tile.rst``
0042  top     sign-off    +102.3  0.0     +0.6    0        0     3,516      20,177    ``0042-top-routed-signoff.rst``
0043  top     sign-off    +149.9  0.0     +0.2    0        0     3,051      20,850    ``0043-top-signoff.rst``
0044  top     sign-off    +118.8  0.0     +2.5    0        0     3,106      21,587    ``0044-top-groups-grid.rst``
0045  top     sign-off    +123.4  0.0     +2.3    0        0     3,117      21,718    ``0045-top-final.rst``
0046  tile    release     +129.9  0.0     +2.8    0        0     1,637      12,446    ``0046-release.rst``
0046  top     release     +123.4  0.0     +2.3    0        0     3,117      21,718    ``0046-release.rst``
0047  tile    placement   +153.6  0.0     -11.7   0        n/a   1,518      11,529    ``0047-area-baseline.rst``
0047  top     placement   n/a     n/a     n/a     n/a      n/a   2,752      18,218    ``0047-area-baseline.rst``
0048  tile    placement   +102.3  0.0     -37.0   0        n/a   939        6,193     ``0048-area-recovery.rst``
0048  top     placement   +241.1  0.0     -7.0    0        n/a   2,175      13,134    ``0048-area-recovery.rst``
0049  tile    sign-off    +25.4   0.0     -2.3    0        0     1,043      6,944     ``0049-first-pass.rst``
0049  top     sign-off    +180.3  0.0     +2.0    0        0     2,469      16,013    ``0049-first-pass.rst``
0050  top     sign-off    +202.5  0.0     +2.6    0        0     2,547      16,862    ``0050-freeze-top.rst``
0051  tile    routed      +41.4   0.0     +4.7    0        n/a   1,073      7,358     ``0051-clock-closure.rst``
0052  tile    release     +41.4   0.0     +4.7    0        0     1,073      7,358     ``0052-release-1.1.rst``
0052  top     release     +223.7  0.0     +3.1    0        0     2,513      16,431    ``0052-release-1.1.rst``
0053  tile    sign-off    +41.4   0.0     +4.7    0        0     1,073      7,358     ``0053-verification.rst``
0053  top     sign-off    +223.7  0.0     +3.1    0        0     2,513      16,431    ``0053-verification.rst``
0054  tile    release     +41.4   0.0     +4.7    0        0     1,073      7,358     ``0054-eco-1.2.rst``
0054  top     release     +168.2  0.0     +3.1    0        0     2,516      16,453    ``0054-eco-1.2.rst``
0055  tile    sign-off    +50.9   0.0     +4.6    0        0     1,146      7,742     ``0055-release-1.3.rst``
0055  top     clock tree  +219.6  n/a     +4.4    n/a      n/a   n/a        n/a       ``0055-release-1.3.rst``
0056  tile    release     +50.9   0.0     +4.6    0        0     1,146      7,742     ``0056-release-1.3.rst``
0056  top     release     +210.0  0.0     +4.1    0        0     2,583      16,977    ``0056-release-1.3.rst``
0057  tile    sign-off    +50.9   0.0     +4.6    0        0     1,146      7,742     ``0057-release-1.4.rst``
0057  top     sign-off    +93.5   0.0     +4.5    0        0     2,564      16,761    ``0057-release-1.4.rst``
0058  tile    sign-off    +50.9   0.0     +4.6    0        0     1,146      7,742     ``0058-release-1.5.rst``
0058  top     base route  +282.8  0.0     -13.7   0        n/a   n/a        n/a       ``0058-release-1.5.rst``
===== ======= =========== ======= ======= ======= ======== ===== ========== ========= ================================
