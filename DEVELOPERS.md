# Working on Dipolog-ACL

The README describes the design, its targets and the make targets. This note
covers how you build, change and release it.

## Build folder

Build results go to `build/`, which is best a link to a cache folder outside
the checkout, so that a fresh checkout can start empty or take an earlier build
back:

    mkdir -p /var/cache/dipolog-acl/build
    ln -sfn /var/cache/dipolog-acl/build build

Each stage reruns only when the content of its inputs changes, so a build that
is laid back under a new checkout is reused where it still matches.

## Changes

- The limit files `signoff/acl_slice.limits.toml` and
  `signoff/acl_top.limits.toml` are locked. Never edit them.
- Everything that names the team's synthesis, place-and-route, simulation or
  equivalence tool stays in `tools/`, and goes in a commit of its own.
- A miss that cannot be closed yet gets a row in `signoff/pending` with its
  figure. Remove the row once nothing fails under it.
- Each run that decides something gets a row in `runs/index.rst` and a short
  record in `runs/`. Figures in the documents name the run and the commit that
  made them.

## Releases

A release is one run of `make -k signoff` on a fresh clone, with nothing
changed during the run:

1. Clone the release commit into a new folder beside the working checkout, so
   that the sign-off command's lock check finds the locked limits as it does
   there, and link its `build/` to an empty cache folder outside the clone.
   Note the commit. Bring `runs/signoff.csv` to the figures of the design being
   released first, or the sign-off command's record check fails.
2. Start `make -k signoff SIGNOFF_JOBS=14` in the background, with its output
   in a log outside the clone, and the start and end times. Start no other
   layout or sign-off run on the machine while it runs. The release 1.0 run took
   1 h 46 min, most of it in the top's whole sign-off run.
3. When it ends, run `make handoff RUN_NAME=release-X.Y` and
   `make handoff-check` in the same clone. The manifest takes the run's name
   only when the views are built.
4. Write `runs/release-X.Y.rst` from the run: the commit, the start, end and
   time of each level, each level's verdict line with its failed items, each of
   the project's own scripts with its result, the hand-off views built and read
   back, and what was not run. Add the run to `runs/index.rst`, copy its figures
   into `runs/signoff.csv` and bring the README's targets table and the
   integration notes to its figures.
5. Tag `vX.Y` on the commit that adds the records, name both commits in the
   README's release section (a clone of main carries no tags), and check that
   the design files are those of the run:

       git diff RUN_COMMIT vX.Y -- rtl constraints flow tools tb signoff/*.toml

   The result must be empty. A miss that the run shows is recorded, and fixed
   in a later release.

## ECOs

A change asked for after a release can be made as an ECO of that release, so
that its sources, scripts and databases stay as they were built, or as a new
layout of the changed sources at full size. The one ECO made so far, group 3
first in the action merge, ran on release 1.1's routed top at commit 93cdc56:
`eco/` holds its patches (unified diffs from the repository root), and
`eco/source.mk`, `eco/frozen.mk`, `tools/eco.mk`, `tools/eco_checks.mk`,
`flow/eco/`, `scripts/eco_*.py` and `signoff/acl_top_eco*.toml` its build,
layout, checks and sign-off. The change now stands in the sources, which were
laid out again at full size with the counter groups' side register change, so
the build and CI no longer include those files. To run them, check out 93cdc56.
