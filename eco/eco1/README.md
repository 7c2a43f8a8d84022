# Change ECO 1

Change ECO 1 made release 1.1 from the final database of release 1.0.1. It
adds the cut bits of the header beat (Specification, section 12) by a patch
to a copy of the sources and an edit of the routed database. Its RTL change
is now part of the sources, and the current layout is built from them, so
the build and CI no longer use these files.

The files run at commit `04d3f6a`, the commit of release 1.1, where they lie
at the paths in the table. They are kept here as they were at that commit.

| Here                  | At `04d3f6a`                          | Use                                   |
|-----------------------|---------------------------------------|---------------------------------------|
| `eco1.patch`          | `eco/eco1/eco1.patch`                 | RTL, model, bench and case changes    |
| `faults/`             | `eco/eco1/faults/`                    | cut-bit faults against the patched copy |
| `eco1.mk`             | the ECO 1 section of `Makefile`       | `make eco1`, `eco1-signoff` and the rest |
| `flow/`               | `flow/eco1*`                          | database edit and touched-net route   |
| `scripts/`            | `scripts/eco1_*`                      | ECO checks and their bad-input test   |
| `signoff/`            | `signoff/sao_engine_eco1.toml`        | sign-off configuration of release 1.1 |

To repeat release 1.1, check out `04d3f6a` and run `make eco1-signoff` there
(runs/run18_release.rst gives its record).
