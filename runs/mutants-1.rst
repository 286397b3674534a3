==================================
mutants-1: surviving mutants
==================================

The sign-off command's mutant check drew 30 mutants over all modules and 20
in control logic. With the bench of bench-1 it caught 26 of 30 and 14 of 20
(the bars), with eight survivors. Each survivor was run on its own and its
effect at the ports traced.

Two were caught by better tests:

- Survivor 9 (the saturation of the reciprocal forced off) sent the previous
  quotient for a zero diagonal. No case had a zero diagonal. The large case
  gained a third frame with a deep fade (every gain below 2^12, so P = 0, and
  both antennas' lags over 15 chips, so no cross terms): every diagonal is 0.
  The large run now checks those soft values and STATUS.zero_diagonal
  (clear before the fade, set after it, kept by a write of 0, cleared by a
  write of 1).
- Survivor 97 (the reciprocal release never advancing) made the diagonal
  stage wait for the whole matrix stage: outputs stayed right but the period
  grew from 308 to 356 cycles. The workload run now fails when
  symbol_cycles exceeds the budget of 325 cycles.

Six change nothing at the ports under legal stimulus. They stay, as listed
weaknesses of the bench:

====  =============================================  =====================================================
No.   Mutant                                         Why no port shows it
====  =============================================  =====================================================
31    jd_corr chips_newest never reset               rewritten in full every period before it is read
95    jd_build_matrix use_valid stuck at 1           extra lane SRAM writes repeat stored data or land in
                                                     a bank that is rewritten before it is read
99    jd_regs '!request' stuck at 0 in take          the request fields are sampled again while the host
                                                     must hold them stable
101   jd_est clock gate '!rst_n' stuck at 0          the gate only loads the register during reset; the
                                                     bank is written before it is read
103   jd_build_matrix use_valid condition stuck 1    as 95
105   jd_build '!abort' stuck at 0 in diag_start     a diagonal start in the first cycle of an abort loads
                                                     only registers that the next start loads again
====  =============================================  =====================================================

31 and 101 also passed in the simulator's four-state mode, where registers
start unknown and an unknown output word fails the bench.

Result after the new tests: 29 of 30 caught over all modules (2 more proved
equivalent), 15 of 20 in control logic; coverage 1,387 of 1,387 lines and
552 of 556 branches (99.3%). The twelve runs take about 8.5 s together.
