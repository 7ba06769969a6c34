Bench for the survivors of release 1.0
======================================

Sign-off of release 1.0 left nine mutants alive in the slice and four at the
top. We first ran the function checks again on release 1.0's bench at
2d5bc2b, each level with its own ``--out``::

   signoff run signoff/rqa_slice.toml -j 7 --only lock,design,bench,mutants,coverage --out build/base_slice
   signoff run signoff/rqa_top.toml -j 7 --only design,bench,mutants,coverage --out build/base_top

Both gave the same thirteen survivors as the release run. For each we worked
out what it changes at the top's ports. Four of the slice's change the order
or the content of requests on ``req_data`` in a case that no test made, and
got a test each:

==========  ==========================================  ======================
mutant      case                                        test
==========  ==========================================  ======================
slice 29    a grant for a record in the last places of  ``youngest_record``
            a full input buffer, so every record ahead
            of it must stay in its place
slice 91    a list head with the older stamp against a  ``raised_tie``
            full buffer raised to the head's priority
slice 90    the hint of a slice whose only candidate    ``hint_new_head``
            is a new list head
slice 92    an empty ``cand_out`` loads while the       ``stalled_load``
            north side is not ready
==========  ==========================================  ======================

Each test was run with its mutant on and failed, for example::

   29: ERROR cycle 13650: flow 1486 stranded: expected bytes=3463 type=0 clipped=0 count=1, last request none
   91: ERROR cycle 26955: slice-1 head 832 of priority 5 left at cycle 26886, after the younger buffered pair raised to 5 (26885 and 26887)
   90: ERROR cycle 28932: the priority-7 request of slice 2 is not followed by the buffered request 1626 and then the priority-5 request 1630
   92: ERROR cycle 13681: flow 1094: the last request is not a new one of 5000 bytes at the raised priority 7

The other nine cannot be seen at the top's ports, and
``doc/verification.rst`` gives the reason for each. No new test failed on
the released RTL, so the RTL and the layouts stay those of release 1.0.

The tests are chained into three of the twelve runs. The function checks on
the new bench at b78e9e1::

   signoff run signoff/rqa_slice.toml -j 4 --only lock,design,bench,mutants,coverage --out build/bench2_slice
   signoff run signoff/rqa_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/bench2_top

=====================  ==================  ==================
figure                 release 1.0 bench   bench of b78e9e1
=====================  ==================  ==================
slice mutants, all     27 of 30 (90%)      28 of 30 (93.3%)
slice mutants, control 14 of 20 (70%)      17 of 20 (85%)
top mutants, all       27 of 30 (90%)      27 of 30 (90%)
top mutants, control   19 of 20 (95%)      19 of 20 (95%)
slice lines, branches  100%, 99.4%         100%, 99.4%
top lines, branches    99.8%, 99.3%        99.8%, 99.3%
RTL simulation, top    13.6 s              11.0 s
=====================  ==================  ==================

The simulation times are sign-off's sum over the twelve runs, taken on a
loaded machine. The slice's survivors are now 21, 27, 101, 102 and 107, and
the top's 19, 21, 27 and 101.

Not covered here: gate-level simulation needs the built netlists, and ran
in the rebuild of both levels recorded in ``runs/bench_signoff.rst``.
