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
column.

==== ======= ============ ======== ======== ======== ======== ===== ======== =====================
Run  Commit  Stage        WNS      TNS      Hold     Overflow DRC   Area     Record
==== ======= ============ ======== ======== ======== ======== ===== ======== =====================
==== ======= ============ ======== ======== ======== ======== ===== ======== =====================
