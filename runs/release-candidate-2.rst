release-candidate-2: the first release runs of release 1.2
==========================================================

Two candidates for release 1.2 failed from a clean clone before the release
commit passed. Neither failure was in the design: the layout and its
database were the same as in run signoff-8 (SHA-256 a846b997... for the
final database in both clones).

Commit bf6df0d. ``make signoff`` stopped while it built the pictures, after
the metal-only ECO, its post-route ECO and the GDS had passed:

.. code-block:: text

   layout: release 1.2 18_finish
   layout: gds
   /bin/sh: 1: cannot create build/flow/routed_picture.inputs.new: Directory nonexistent

The pictures of the released layout were still written to ``build/flow``,
the folder of the frozen flow, which a clean build of release 1.2 no longer
makes, since the release 1.0 database comes from its release commit. The
working build had that folder from earlier runs. Commit 952b97c writes each
picture into the folder of its layout.

Commit 952b97c. ``make signoff`` passed (30 minutes), with SIGNOFF PASS and
every own check. ``signoff run signoff/albula_dmr.toml --release`` (17
minutes) failed one release fault:

.. code-block:: text

   ERROR faults       11 of 12 items passed, 103 s
           error slot_register_moved: the fault's build failed, which is no catch (where the build itself must refuse the fault, give it as command, with says): FileNotFoundError: [Errno 2] No such file or directory: 'build/flow/slots.tsv'; see build/signoff/albula_dmr/faults/slot_register_moved/build.log
   SIGNOFF FAIL albula_dmr (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The fault's script takes a slot of the frozen flow's folder by default. Commit
8357330 gives it the slots that go with the released layout and lists them
among the fault's files; the damaged DEF then fails the slot check with
``slot check: FAIL (1 items)``. Every other check of the run passed, with
the figures of run signoff-8.
