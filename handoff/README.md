# Released views of Bishamon-TJU

These files are generated; do not edit them.

- `bishamon.lef`: the unit's abstract (the L outline as SIZE with OVERLAP
  shapes, signal pins, obstructions up to M7, M8 and M9 supply pins at the
  bump sites), written by `flow/bishamon/abstract.tcl`.
- `bishamon_SS.lib`, `bishamon_TT.lib`, `bishamon_FF.lib`: the unit's timing
  views, one corner a session, written by `flow/stages/views.tcl`.

`make handoff` writes them into build/handoff/ from the top's final
database. The Liberty copies come from the run top-l4r4 (with the bank's
route-8 and the front end's route-4), the `make signoff` of the clean
sign-off record; the abstract is the same byte for byte as top-l4r2's.
Release 1.0 (run release-1.0, commit 7fb04e6) rebuilt both from a clean
checkout, and its sign-off found them equal. The top's sign-off holds them to the ones that each run
builds (`[[rebuilt]]` in signoff/bishamon.toml), so they are copied here
again, by hand, whenever the top's final database changes.
