Mutants: the five survivors
===========================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic, and asks the bench to catch 26 (85%) and 14 (70%). The bench catches
25 and 18, with the same five survivors in every attempt below. The draw
and the design were left as they are, and the bar stands, so the check is
open in ``signoff/pending``.

.. list-table:: Survivors
   :header-rows: 1

   * - Place and change
     - Why no legal sequence at the ports shows it
   * - ``lsc_ring``, ring 1 full guard stuck at 0 (write enable)
     - The overrun flag still uses the full condition, so ``fault`` rises at
       the same edge and freezes both rings. The mutant only writes pairs N
       and N+1 into ring 1, into margin slots below the replay window.
   * - ``lsc_sig``, ``store_crc_q`` of ring 1 never reset
     - The reset synchronizer holds the internal reset for at least one
       edge, at which the register reloads 0, and no reader looks at it
       before then.
   * - ``lsc_compare``, ``captured_late_q`` never reset
     - As above: it reloads from a register that is 0 in reset.
   * - ``lsc_cdc``, bit 31 of the LOG[0].CYCLE select inverted
     - It needs a cycle stamp of 2^31, about 2.5 hours of simulation at the
       bench's 240,000 cycles a second, against the bench's 40 s a run.
   * - ``lsc_cdc``, read sample enable of ``sample_running`` stuck at 0
     - The read must be sampled at the very edge where ``core_running``
       rises, which only a checker reset shorter than the ``pclk``
       synchronizer can arrange.

Attempts
--------

1. The first bench (runs workload to resets) caught 25 of 30 (run record
   r7).
2. A new run, ``overrun1``, drives core 1 ahead of core 0 to the ring bound
   with the enables on and off, the mirror of ``overrun``, in seven cases
   checked cycle by cycle against the model. It passes, fails when its
   expected fault cycle is moved by one, and catches none of the five. A
   build of the ring 1 full-guard mutant with ring 1 probed inside showed
   that the two extra writes are the only difference, and that every
   replay read is the same.
3. An experiment with 720 placements of an APB read against checker resets
   of 5 to 73 ns found no difference at the ports for the two reset-less
   registers, the read sample mutant and one control-logic survivor
   (``lsc_apb``, ``~read_req`` stuck at 1).

Figures: 25 of 30 and 18 of 20 in the sign-off run of variant r14_closed2
(run record r14), the same draw as every run since r7, and the same in the
whole and release runs of both revisions of release 1.1 (run record
release 1.1).

The check's own proofs
----------------------

Besides running the bench, sign-off's mutant check builds for each mutant
a miter of the mutated and the original netlist and hands it to ABC's
bounded proof (``dprove -F 2 ... -A 8``, under a CPU limit of 20 s,
``prlimit --cpu=20``; logs ``mutants/proofs/proofN.log`` of each whole
sign-off run). For the five survivors (mutants 2, 15, 17, 22 and 28 of
``mutants/mutants.csv``, the same numbers in every run since r7), the logs
of release 1.2's whole sign-off runs (both revisions) show:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Proof log, release 1.2
   * - ``lsc_ring``, ring 1 full guard
     - 2
     - "No output failed in 7 frames", then "Reached limit on the number of
       timeframes (8)", and nothing more: no difference within the bound
   * - ``lsc_sig``, ``store_crc_q`` never reset
     - 15
     - "No output failed in 6 frames", then the same limit of 8
   * - ``lsc_cdc``, LOG[0].CYCLE bit-31 select
     - 17
     - "No output failed in 7 frames", then the same limit of 8
   * - ``lsc_cdc``, read sample enable
     - 22
     - "No output failed in 7 frames", then the same limit of 8
   * - ``lsc_compare``, ``captured_late_q`` never reset
     - 28
     - "No output failed in 7 frames", then the same limit of 8

So each of the five ends at its bound of 8 timeframes with no difference
found, in both revisions' runs. That is not a proof of equivalence: the
bound is short against the cycle stamp of mutant 17 (2^31 cycles) and
against the reset and synchronizer sequences of mutants 15, 22 and 28.

One difference between runs is listed as a weakness. In release 1.1's
whole run of revision A, the log of mutant 22 went on after the bound:
"Networks are NOT EQUIVALENT. Time = 17.41 sec" and "Output 0 of miter
... was asserted in frame 12". The proof's later phase found a difference
12 cycles from its start state, close to the 20 s CPU limit; in release
1.2 the log stops at the bound, so that phase did not report within the
limit on a machine busy with both runs. The miter starts from any state and
leaves the reset and clock-domain inputs free, so its trace need not be a
legal sequence at the ports; the trace is not in the log and was not
replayed here. It agrees with the reasoning above: the difference needs the
read sample and the rise of ``core_running`` at the same edge, which only a
start state or a reset that the synchronizers would not allow arranges. The
bench has no run that reaches that state, and mutant 22 stays a survivor.
