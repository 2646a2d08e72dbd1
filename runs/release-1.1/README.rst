Release 1.1 run records
=======================

Records of ``bash scripts/release.sh REFERENCE`` on a clean clone of
672e08a with an empty build folder, from 13:55 UTC on 2026-12-24
(``doc/release-1.1.rst`` discusses them). REFERENCE is the hand-off set
that ``make handoff`` wrote from the build of the same layout in another
tree (scripts of 405aab2, the layout of the whole sign-off).

* ``release_log.txt``: the script's output; ``steps.txt``: its step list.
* ``signoff_release.txt``: the check lines of ``signoff run -j 4
  --release``: SIGNOFF FAIL, 30 checks passed and ``rebuilt`` failed,
  because the script's layout step built only 4 of the 9 views that
  ``rebuilt`` compares (the ``shift`` and ``capture`` models and the spare
  map were not built until the later ``make handoff`` step).
* ``rebuilt_after.txt``: ``signoff run --only rebuilt`` in the same
  checkout and build folder after the script had ended, once ``make
  handoff`` had written the missing views.
* ``manifest.txt``: the hand-off manifest that ``make handoff`` wrote.
* ``compare.txt``: the script's comparison step, REFERENCE against the
  release's hand-off set, file by file.

``signoff_whole.txt`` holds the check lines of the whole sign-off of the
same layout (``--record``), ``release_partial.txt`` those of an earlier
release run of 25e60cf that was stopped inside sign-off, and
``signoff_trial_c.txt`` a trial layout's.

Each file is copied unchanged from the run that wrote it.
