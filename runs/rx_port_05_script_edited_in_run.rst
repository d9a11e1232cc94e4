.. ---------------------------------------------------------------------------
.. rx_port_05_script_edited_in_run.rst
.. Placement lost to a script edited during the run
.. ---------------------------------------------------------------------------

======================================================
rx_port run 5: placement lost to an edit of its script
======================================================

1. Failure
==========

The placement stage ran for 45 minutes, wrote its database and its first
reports, and then stopped on a command that its script does not contain::

   Design area 30707 um^2 50% utilization.
   Error: place.tcl, 93 Ambiguous command name "s": save_animated_gif ...
   make: *** [Makefile:125: build/rx_port/place.odb] Error 1

make then deleted the database, as it does for any target whose recipe
fails.

2. Cause and fix
================

place.tcl was edited while the run was in progress. OpenROAD reads its main
script from the file as it executes it, so after the edit it went on reading
at its old offset into the new text. A five-line script edited during an
``after 4000`` reproduced the same message. Tcl's ``source`` reads a file
whole before it runs it, so every stage now runs as
``openroad ... <(echo 'source flow/STAGE.tcl')``, and an edit during a run
affects only the next run.

The figures that the run had reported before it stopped are kept in the
run table: a worst slack of -409.2 ps and a total of -337.5 ns at SS.
