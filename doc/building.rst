Building and testing
====================

The tools and the steps they run are listed in `tools/README.rst
<../tools/README.rst>`_. The project also needs the installed sign-off
command ``signoff``, the ASAP7 platform of OpenROAD-flow-scripts under
``$FLOW_HOME``, KLayout's Python module and Python 3 with NumPy.

``build/`` holds every output. Make it a link to a cache folder before the
first run. Each stage reruns only when the content of its inputs changes.

Make targets
------------

The targets of releases 1.0 to 4.1 are listed by release in the document
*Releases*, section *Make targets by release*.

==============================================  ================================================================
command                                         what it does
==============================================  ================================================================
``make model``                                  reference model self-check, and the vectors compared with the
                                                committed ones
``make signoff``                                every release from 1.0 to 5.0 built to GDS, each with its
                                                sign-off of both levels and the project's own checks: layouts
                                                and own checks one at a time in one lane, sign-off runs one at
                                                a time on 12 cores in another, a table of every job at the end,
                                                and a failing exit status if any job failed
``make fec_slice_5_0``,                         release 5.0's slice and top, with ``RELEASE=5.0``
``make irrawaddy_fec_5_0``                      (``flow/release_5_0.mk``)
``make signoff-5-0``                            release 5.0's sign-off of both levels and its own checks, on the
                                                earlier releases' builds
``make release-5-0-own-checks``,                the project's own checks on release 5.0's layouts, with the
``make release-5-0-check-fails``                spares' rules, the slices' clock spread and the north band, and
                                                their failing copies
``make irrawaddy_fec_4_2``                      release 4.2: the patched RTL synthesized, the ECO on release
                                                4.1's routed top in metal alone, merged GDS
                                                (``flow/release_4_2.mk``)
``make signoff-4-2``                            release 4.2's sign-off and its own checks
``make release-4-2-own-checks``,                the project's own checks on release 4.2's layout, with the
``make release-4-2-check-fails``                inactive-path bench, the power-intent checks and the scan run
                                                with the gates' enables held low, and their failing copies
``make fec_slice_4_1``,                         release 4.1's slice and top, with ``RELEASE=4.1``
``make irrawaddy_fec_4_1``                      (``flow/release_4_1.mk``)
``make signoff-4-1``                            release 4.1's sign-off of both levels and its own checks
``make release-4-1-own-checks``,                the project's own checks on release 4.1's layouts, with the
``make release-4-1-check-fails``                power-intent checks, the eight-row bench and the credit
                                                stations' reset proof, and their failing copies
``make power-breakdown``,                       sign-off's workload power by unit and stage, and the block's
``make power-by-r-4-1``                         power at R = 0, 2, 4, 8 and idle on the routed netlists
``make handoff``, ``make handoff-5-0``,         the hand-off views described below, after ``make signoff``
``make handoff-4-2``, ``make handoff-4-1``
``make metal-spacing``,                         every metal gap of each release's routed top, slices included,
``make metal-spacing-check-fails``              at the technology LEF's minimum spacing whatever the edges'
                                                lengths, where sign-off's layout rules read sampled windows;
                                                and the check on small layouts that it must pass or fail
``bash .ci/run``                                the CI run, which is the test command
==============================================  ================================================================

Continuous integration
----------------------

``bash .ci/run`` runs these steps on every landing, in groups by release
side by side on 15 cores. Its make steps run one at a time, since releases
share build folders. Their chain sets the length of CI, so they keep 3
cores of their own and run at the highest priority. The early sign-off runs
and the three mutant runs at the top share 12 cores at 2 a run, and the
other bench runs fill what is left at the lowest priority. These are the
cores that such steps use on average, and the log gives every step's time
and CPU time. Each sign-off run has 3 jobs.

- releases 1.0 and 1.1: the model, the sign-off of sources and bench with
  coverage and mutants at both levels of release 1.0 and at release 1.1's
  top, the slice through global placement and the equivalence of that
  netlist, the top's placement check, and the early sign-off of both levels
  and of the patched top's synthesis
- release 2.0: its slice and top through placement with the spares, their
  early sign-off, the spare checks on layouts without the spares of one
  region, and the metal-gap check on small layouts that it must pass or fail
- release 2.1: its top's bench on the patched sources with coverage, its
  mapped patch, and the early sign-off of its synthesis
- release 3.0: its slice and top as for release 2.0, and its hand-off
  constraints
- releases 4.0 and 4.1: the patched sources, the sign-off of sources and
  bench with coverage at both levels, their own benches (the eight-row
  items, the power-intent checks) with their failing copies, and the slice
  and top as for release 2.0
- release 4.2: its patched sources, the sign-off of its top's sources and
  bench without coverage, the power-intent checks and the mapped patch with
  their failing copies; then the new run's failure on release 4.1's RTL, its
  synthesis and its early sign-off
- release 5.0, the part that ships: the sign-off of sources and bench with
  coverage and mutants at both levels, the slice through global placement
  with its spare checks, its equivalence and early sign-off, the slice to
  its views, the band script's failing copies, and the top's synthesis and
  early sign-off

CI does not lay out release 4.2, since its ECO starts from release 4.1's
routed top, nor release 5.0's top. ``make signoff`` does both.

Hand-off views
--------------

``make handoff`` builds the views of releases 3.0, 4.0, 4.1, 4.2 and 5.0.
``make handoff-5-0`` builds release 5.0's into ``build/handoff_5_0``, with
its bus plan (document *Bus plan, release 5.0*). Its top's abstract keeps
release 4.2's pins and outline. ``make handoff-4-2`` builds release 4.2's
alone into ``build/handoff_4_2``, from the ECO database with release 4.1's
slice, and adds ``masks.txt``, the GDS layers that differ from release 4.1's
top, which are the masks that a fab needs for release 4.2. ``make
handoff-4-1`` builds release 4.1's into ``build/handoff_4_1``, with its bus
plan (document *Bus plan, release 4.1*). The commands and folders of the
earlier releases are listed in the document *Releases*, section *Hand-off
by release*, and the integration notes, section *Hand-off views*, say how
the views were made.

Each folder holds the top's GDS with the slice GDS merged in every
instance, the slice's GDS, the LEF abstract and Liberty views at SS, TT and
FF of both levels, the routed netlists, the top's DEF, the parasitics at SS
and FF, the SDC of both levels in modes ``func`` and ``shift``, the bus plan
and the flat timing reports.

Repository
----------

=================  =====================================================================
path               contents
=================  =====================================================================
``rtl/``           RTL of release 1.0, one module per file; ``fec_pkg.sv`` sets
                   ``N_ROWS``
``eco/``           patches to the RTL, the reference model and the bench: release
                   1.1's (01 to 03), release 2.1's (04 to 06), release 4.0's row count
                   (07, 08), release 4.1's power patch (09) and release 4.2's RTL, bench
                   and power-intent check (10 to 12); release 5.0 builds from release
                   4.2's patched copy
``models/``        simulation model of the SRAM macro
``tb/``,           top-level testbench, own benches, and the model's vectors in
``tests/``         ``tests/cases/``
``model/``         Python reference model of the repair coding and decoder
``constraints/``   SDC by level and mode (``func``, ``shift``, and the flow's own);
                   ``*_3_0/`` for the 1.1 GHz grade
``flow/``          layout stages of both levels, as Tcl scripts and make rules; the
                   settings of releases 2.0 to 5.0 in ``release_2_0.mk`` to
                   ``release_5_0.mk``, the spare stages ``spares.tcl`` and
                   ``spares_ungated.tcl``, changed top stages in ``irrawaddy_fec_2_0/``,
                   ``irrawaddy_fec_2_1/``, ``irrawaddy_fec_3_0/``, ``irrawaddy_fec_4_1/``
                   and ``irrawaddy_fec_5_0/``, release 4.2's ECO stages in
                   ``irrawaddy_fec_4_2/``, and release 5.0's slice stages in
                   ``fec_slice_5_0/``
``scripts/``       the project's own checks, and ``signoff_jobs.mk``, the jobs of
                   ``make signoff``
``signoff/``       sign-off configurations, locked limits, bump places and the pending
                   list
``designs/``       design descriptions read by the sign-off command
``doc/``           plan, interface, design review, integration notes, bus plans,
                   releases, building and testing
``runs/``          table of runs, a record of each run that decided something, and
                   sign-off excerpts
``tools/``         tool versions, their command lines and synthesis scripts
=================  =====================================================================
