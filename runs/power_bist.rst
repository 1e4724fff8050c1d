Power and drop in BIST mode
===========================

Sign-off's power and drop were run in BIST mode for the first time (``make power-bist``), with the
bench's ``bist`` run as the workload: March C- on all 38 macros at once, started from reset. The
bank's run comes first. The top's then counts each bank copy at that run's power, which
``scripts/bank_power.py`` carries over as the bank's ``macro_mw``. The workload runs the core clock
at the level's own period, so the grade's runs are at 0.8 ns. Power is at SS, the drop is static,
and the macros' power rests on the assumed figures of section IR drop of the specification.

=============================  =========  ============  ==========  ==========  ============
Level and mode                 Period     Power (mW)    Drop VDD    Drop VSS    Limit
=============================  =========  ============  ==========  ==========  ============
1.11 GHz bank, func            0.9 ns     60.6          0.69%       0.68%       1.0%
1.11 GHz bank, BIST            0.9 ns     64.8          0.91%       0.76%       1.0%
1.11 GHz top, func             0.9 ns     323.0         1.12%       0.97%       1.5%
1.11 GHz top, BIST             0.9 ns     317.9         1.12%       0.97%       1.5%
1.25 GHz bank, func            0.8 ns     63.9          0.40%       0.36%       1.0%
1.25 GHz bank, BIST            0.8 ns     69.3          0.60%       0.57%       1.0%
1.25 GHz top, func             0.8 ns     346.4         1.22%       1.04%       1.5%
1.25 GHz top, BIST             0.8 ns     340.4         1.22%       1.04%       1.5%
=============================  =========  ============  ==========  ==========  ============

The 1.11 GHz rows are sign-off runs on the release 1.2 build of commit d6b3239 (sign-off 5), the
BIST ones with ``--only power,ir`` from this release's configurations. The grade's rows are the
record runs of sign-off 6 and ``make GRADE=1g25 BUILD=build/1g25 power-bist`` on the same build.
The release run of sign-off 7, from a clean checkout of 75cd210, ran all eight again as part of
``make signoff`` and gave every figure of the table unchanged. The 1.11 GHz bank's BIST drop
of 0.91% is its closest approach to the partition's 1.0%: every macro is read or written in every
cycle of the march. The grade's bank draws 8% more in BIST, and its drop stays at 0.60%, because
its M5 straps stand at 2.7 um (run Grade bank routes 1 and 2).

Each top's drop is the same in both modes to the hundredth of a millivolt (7.08 mV for the 1.11 GHz
part, 7.66 mV for the grade), while its power differs by 5 or 6 mW. Where the worst point lies in
each mode was not read.
