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

Each file is copied unchanged from the run that wrote it.
