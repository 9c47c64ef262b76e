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
