.. ============================================================================
..  runs.rst  Table of flow and sign-off runs
.. ============================================================================

==========
Runs
==========

1. Table
========

Every run that reached a stage worth keeping is listed below, oldest first.
Slack is in picoseconds at the slow corner, area in square micrometres of
standard cells, and a dash marks a figure that the stage does not give. The
record of each run that decided something is the file named in the last
column. Runs 015, 016, 018, 020, 022, 024, 026 and the even runs from 028
on are of the reduced outline, all others of the base. Runs 027 to 036 are
trials in a separate checkout, with changes on top of the commit named
(record 014). Of runs 041 to 064, runs 041, 047, 048, 059, 061 and 063 are of the
base and the others of the reduced outline, and runs 043 to 047, 049, 051 and 056 are
trials in a separate checkout (record 016). Runs 065 and 066 are the
sign-off of the first ECO layouts of release 1.2, base and reduced, both
stopped once their slew failures were known, and runs 067 and 068 that
of the final ECO layouts, stopped without a verdict at a session's end
(record 018). Of runs 069 to 076, the odd runs are of the base and the
even runs of the reduced outline, and run 077 is of the reduced outline. Runs 073 and 074 judge release 1.1's
layouts, and the others the ECO layouts of release 1.2 (record 019). Runs 078 to 102 are
revision B's, all of the base but runs 089 and 101, with the router's setup and hold figures after its
last repair. Runs 078 to 087, 090 and 094 to 096 are trials of a working tree on top of the
commit named, and run 102 is the rehearsal of the continuous integration (record 020). Runs 103
to 110 lay out the mended RTL of record 021, run 109 at 4 threads, and run 110 is the
rehearsal of the continuous integration. Runs 105 and 108 built both outlines, runs 106 and
107 are the sign-off of run 105's base and reduced layouts, and the figures of runs 104, 105 and
108 are the base's. Runs 111 to 113 are trials of the base in working trees on top of commit
d8aae73, on synthesis and repair settings against the reduced outline's utilization, with the
area of standard cells and taps, and run 114 is the rehearsal of the continuous integration
(record 022). The RTL was frozen at commit c3a3be7 before run 013, and the base outline with it.

==== ======= ============ ======== ======== ======== ======== ===== ======== =====================
Run  Commit  Stage        WNS      TNS      Hold     Overflow DRC   Area     Record
==== ======= ============ ======== ======== ======== ======== ===== ======== =====================
001  567c8c0 Synthesis    -        -        -        -        -     9200     001-levels.rst
002  5e07650 Placement    -225.5   -243408  -        -        -     11413    003-spine.rst
003  38c28be Placement    -154.4   -226540  -        -        -     11446    003-spine.rst
004  1d36f5d Clock tree   -62.8    -46915   2.4      -        -     12383    004-routed.rst
005  1d36f5d Route        -33.7    -4921    4.7      0        0     12784    004-routed.rst
006  2619b4f Route        -43.9    -13513   7.2      0        0     12489    005-leaf-chains.rst
007  5a198eb Route        13.8     0        8.2      0        0     12212    006-closed.rst
008  cb14207 Placement    -43.6    -4501    -        -        -     11627    006-closed.rst
009  cb14207 Route        18.4     0        7.8      0        0     12223    006-closed.rst
010  540d672 Placement    51.6     0        -        -        -     12018    007-rtl-c3a3be7.rst
011  540d672 Route        55.2     0        6.5      0        0     13109    007-rtl-c3a3be7.rst
012  540d672 Sign-off     61.8     0        6.3      -        0     13109    008-signoff.rst
013  e76d93c Route        50.7     0        8.6      0        0     -        009-freeze.rst
014  e76d93c Sign-off     55.4     0        8.6      -        0     12879    009-freeze.rst
015  35bf1b4 Route        60.6     0        8.6      0        0     -        010-reduced.rst
016  35bf1b4 Sign-off     63.0     0        8.5      -        0     13097    010-reduced.rst
017  0c45bca Route        50.7     0        8.6      0        0     -        011-reduced-tree.rst
018  0c45bca Route        42.3     0        8.6      0        0     -        011-reduced-tree.rst
019  0c45bca Sign-off     55.4     0        8.6      -        0     12879    011-reduced-tree.rst
020  0c45bca Sign-off     50.7     0        6.3      -        0     12863    011-reduced-tree.rst
021  4ea3c95 Sign-off     55.4     0        8.6      -        0     12879    012-signoff.rst
022  4ea3c95 Sign-off     50.7     0        6.3      -        0     12863    012-signoff.rst
023  ff70116 Route        66.1     0        14.1     0        0     -        013-hold-margin.rst
024  ff70116 Route        53.3     0        14.5     0        0     -        013-hold-margin.rst
025  ff70116 Sign-off     70.1     0        13.2     -        0     12998    013-hold-margin.rst
026  ff70116 Sign-off     60.7     0        13.6     -        0     13312    013-hold-margin.rst
027  3e30dec Route        28.9     0        5.2      0        0     -        014-hold-cost.rst
028  3e30dec Route        28.0     0        13.6     0        0     -        014-hold-cost.rst
029  3e30dec Slack only   33.4     0        3.9      -        -     -        014-hold-cost.rst
030  3e30dec Slack only   40.6     0        12.7     -        -     -        014-hold-cost.rst
031  3e30dec Route        63.4     0        8.4      0        0     -        014-hold-cost.rst
032  3e30dec Route        42.7     0        13.0     0        0     -        014-hold-cost.rst
033  ad58f2a Route        28.9     0        16.0     0        0     -        014-hold-cost.rst
034  ad58f2a Route        28.0     0        16.0     0        0     -        014-hold-cost.rst
035  ad58f2a Route        35.2     0        17.9     0        0     -        014-hold-cost.rst
036  ad58f2a Route        32.5     0        16.0     0        0     -        014-hold-cost.rst
037  ad58f2a Sign-off     33.4     0        15.4     -        0     12404    015-release.rst
038  ad58f2a Sign-off     40.6     0        12.7     -        0     12594    015-release.rst
039  ad58f2a Release      33.4     0        15.4     -        0     12404    015-release.rst
040  ad58f2a Release      40.6     0        12.7     -        0     12594    015-release.rst
041  f948d54 Route        24.8     0        16.0     -        0     -        016-reduced-tree.rst
042  f948d54 Route        30.0     0        17.9     -        0     -        016-reduced-tree.rst
043  f948d54 Route        34.9     0        16.0     -        0     -        016-reduced-tree.rst
044  f948d54 Route        41.0     0        16.0     -        0     -        016-reduced-tree.rst
045  f948d54 Route        50.1     0        16.0     -        0     -        016-reduced-tree.rst
046  f948d54 Route        34.1     0        16.0     -        0     -        016-reduced-tree.rst
047  f948d54 Route        50.8     0        16.0     -        0     -        016-reduced-tree.rst
048  f948d54 Slack only   38.7     0        13.6     -        -     -        016-reduced-tree.rst
049  fd59b48 Route        25.8     0        17.5     -        0     -        016-reduced-tree.rst
050  fd59b48 Route        55.8     0        16.0     -        0     -        016-reduced-tree.rst
051  fd59b48 Route        42.9     0        17.5     -        0     -        016-reduced-tree.rst
052  ace8a64 Route        55.8     0        16.0     -        0     -        016-reduced-tree.rst
053  ace8a64 Slack only   67.3     0        9.2      -        -     -        016-reduced-tree.rst
054  b3fe4ff Route        55.8     0        16.0     -        0     -        016-reduced-tree.rst
055  b3fe4ff Slack only   67.3     0        14.8     -        -     -        016-reduced-tree.rst
056  cec36ab Route        34.2     0        16.0     -        0     -        016-reduced-tree.rst
057  a47236b Route        34.2     0        16.0     -        0     -        016-reduced-tree.rst
058  a47236b Slack only   41.5     0        15.2     -        -     -        016-reduced-tree.rst
059  dc72506 Sign-off     38.7     0        13.6     -        0     12560    017-release-1.1.rst
060  dc72506 Sign-off     41.5     0        15.2     -        0     12526    017-release-1.1.rst
061  0bf4cf3 Sign-off     38.7     0        13.6     -        0     12560    017-release-1.1.rst
062  0bf4cf3 Sign-off     41.5     0        15.2     -        0     12526    017-release-1.1.rst
063  0bf4cf3 Release      38.7     0        13.6     -        0     12560    017-release-1.1.rst
064  0bf4cf3 Release      41.5     0        15.2     -        0     12526    017-release-1.1.rst
065  6db08d3 Sign-off     34.2     0        13.6     -        0     -        018-eco-cancel-only.rst
066  35e4341 Sign-off     -        -        -        -        -     -        018-eco-cancel-only.rst
067  ebf2db9 Sign-off     -        -        -        -        -     -        018-eco-cancel-only.rst
068  ebf2db9 Sign-off     40.6     0        14.4     -        -     -        018-eco-cancel-only.rst
069  d596d3a Sign-off     36.8     0        13.6     -        0     12590    019-release-1.2.rst
070  d596d3a Sign-off     40.6     0        14.4     -        0     12556    019-release-1.2.rst
071  0000116 Sign-off     36.8     0        13.6     -        0     12590    019-release-1.2.rst
072  0000116 Sign-off     40.6     0        14.4     -        0     12556    019-release-1.2.rst
073  0000116 Sign-off     38.7     0        13.6     -        0     12560    019-release-1.2.rst
074  0000116 Sign-off     41.5     0        15.2     -        0     12526    019-release-1.2.rst
075  0000116 Release      36.8     0        13.6     -        0     12590    019-release-1.2.rst
076  0000116 Release      -        -        -        -        -     -        019-release-1.2.rst
077  0000116 Release      40.6     0        14.4     -        0     12556    019-release-1.2.rst
078  9389ab8 Route        13.3     0        18.1     -        0     -        020-revision-b.rst
079  9389ab8 Route        37.7     0        16.1     -        -     -        020-revision-b.rst
080  9389ab8 Route        23.8     0        16.1     -        -     -        020-revision-b.rst
081  9389ab8 Route        40.1     0        14.4     -        -     -        020-revision-b.rst
082  9389ab8 Route        27.9     0        17.9     -        -     -        020-revision-b.rst
083  9389ab8 Route        44.8     0        16.2     -        -     -        020-revision-b.rst
084  9389ab8 Route        4.9      0        16.0     -        -     -        020-revision-b.rst
085  9389ab8 Route        45.4     0        16.0     -        -     -        020-revision-b.rst
086  9389ab8 Route        40.8     0        16.0     -        -     -        020-revision-b.rst
087  9389ab8 Route        39.7     0        15.2     -        -     -        020-revision-b.rst
088  d84e1bc Route        38.3     0        15.9     -        0     -        020-revision-b.rst
089  d84e1bc Route        37.7     0        14.1     -        0     -        020-revision-b.rst
090  9389ab8 Route        38.8     0        16.0     -        -     -        020-revision-b.rst
091  d84e1bc Route        38.3     0        15.9     -        -     -        020-revision-b.rst
092  c727347 Sign-off     -        -        -        -        -     -        020-revision-b.rst
093  c727347 Sign-off     37.2     0        -9.8     -        0     -        020-revision-b.rst
094  c727347 Route        38.7     0        16.0     -        -     -        020-revision-b.rst
095  bcd3265 Route        45.0     0        16.0     -        -     -        020-revision-b.rst
096  bcd3265 Route        45.0     0        16.0     -        -     -        020-revision-b.rst
097  d277627 Route        41.4     0        16.0     -        0     -        020-revision-b.rst
098  d277627 Sign-off     43.8     0        -2.1     -        0     -        020-revision-b.rst
099  2449d2e Route        41.1     0        15.8     -        0     -        020-revision-b.rst
100  2449d2e Sign-off     48.4     0        12.2     -        0     12881    020-revision-b.rst
101  2449d2e Sign-off     48.4     0        12.2     -        0     12881    020-revision-b.rst
102  88336f4 Route        41.1     0        15.8     -        0     -        020-revision-b.rst
103  f3d2cc9 Place        -120.7   -43162   -        -        -     -        021-pool-and-cancel.rst
104  7a05a14 Route        37.1     0        16.0     -        0     -        021-pool-and-cancel.rst
105  1853135 Route        38.5     0        16.0     -        0     -        021-pool-and-cancel.rst
106  7e177c4 Sign-off     45.9     0        12.8     -        0     14316    021-pool-and-cancel.rst
107  7e177c4 Sign-off     45.9     0        12.8     -        0     14316    021-pool-and-cancel.rst
108  c985a9d Route        5.6      0        16.0     -        0     -        021-pool-and-cancel.rst
109  23d211c Route        38.5     0        16.0     -        0     -        021-pool-and-cancel.rst
110  4974257 Route        38.5     0        16.0     -        0     -        021-pool-and-cancel.rst
111  d8aae73 Clock tree   -71.5    -372     -65.0    -        -     -        022-open-faults.rst
112  d8aae73 Route        38.0     0        16.0     -        0     14099    022-open-faults.rst
113  d8aae73 Route        37.7     0        16.0     -        0     14139    022-open-faults.rst
114  7d7989d Route        38.5     0        16.0     -        0     -        022-open-faults.rst
==== ======= ============ ======== ======== ======== ======== ===== ======== =====================
