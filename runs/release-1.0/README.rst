Release 1.0 run records
=======================

Records of ``bash scripts/release.sh`` on a clean checkout of fc69a75 with
an empty build folder (``doc/release-1.0.rst`` discusses them):

* ``release_log.txt``: the script's output; ``steps.txt``: its step list.
* ``signoff_release.txt``: the check lines of ``signoff run --release``.
* ``manifest.txt``: the hand-off manifest that ``make handoff`` wrote.
* ``compare.txt``: ``bash scripts/compare_handoff.sh`` of the reference
  hand-off (written at fc69a75 from the build of the signed-off layout)
  against the release's, run after the release at 1dda175.
* ``lock.txt``: ``signoff lock`` on a checkout of fc69a75 beside the locked
  limits.

``repeat/`` holds the same records of the release run repeated at
bd08254 (``bash scripts/release.sh REFERENCE``) on a clean checkout that
stood beside the locked limits, so that sign-off's ``lock`` check ran:

* ``release_log.txt``, ``steps.txt``, ``signoff_release.txt`` and
  ``manifest.txt`` as above;
* ``compare.txt``: the script's own comparison step, of a reference
  hand-off written by ``make handoff`` from a separate build of bd08254
  (GDS, parasitics from ``signoff run --only parasitics``, ``make
  occ-gate``) against the release's.

Each file is copied unchanged from the run that wrote it, except line 2
of ``signoff_release.txt``, whose path of the locked limits is shortened.
