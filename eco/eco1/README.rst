=====
ECO 1
=====

These are the scripts, patches and sign-off configurations of ECO 1,
which made release 1.3 from the routed databases of release 1.2 (run
16). The head's layout is built from the merged sources of revision B
and later, so it no longer needs them, and neither the build nor CI
reads this folder. They run at commit 83527f7, where they stand at
``eco/eco1``, ``scripts`` and ``signoff`` and ``make eco1-signoff``
calls them.
