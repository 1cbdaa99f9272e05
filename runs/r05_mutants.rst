Run 05: mutant check
====================

Sign-off's mutant check draws 30 mutants over all modules (26 must be caught) and 20 more in control logic (14 must be caught), and first runs every bench run with no mutant on the RTL as its reader sees it.

First runs
   With no mutant on, every run that corrects RS symbols failed on the RTL as the check reads it: the status beat's symbols-corrected fields differed while data, flags and passes matched. The cause was one part-select with a variable base in ``vrd_rs_ctrl`` (``cw_errors[5 * chain_codeword +: 5]``), which synthesis turns into a read at a negative offset that the simulator returns as unknown. The count is now written through constant indices (commit e4e05fc). The general draw then caught 24 of 30.

Better tests
   A random walk of the TAP against the standard's state machine (all 32 transitions), clustered 16-error runs at the ends of codewords that make the key equation wait for the Chien search (``test=clusters``), back-to-back depth-4 frames of two and three passes (``test=depths``), and a BIST run with every macro faulted (commit 4197d20).

======================  ================  ================
draw                    general (26/30)   control (14/20)
======================  ================  ================
before the tests        24                16
seed 1, after           26                16
seed 2, after           27                17
CI, 934b161             passed            passed
run 07, c3d508b         27                16
======================  ================  ================

Survivors that the ports cannot show, left as they are:

- The clock-gate enable of engine 2's survivor memory stuck at 1: power only.
- The pin builder's grant without the engines' request: engines and the pin builder never run together.
- One bit of the mask store's read rotation: the order among engines is not visible.
- Engine 0's first mask request one cycle early, and a one-cycle-late mask prefetch: timing only.
- A bypass register bit stuck: read only with ``test_mode`` high, which needs scan capture.
- The key equation started on zero syndromes: same locator, flags, counts and data, only slower.
- Mask flags beyond the frame: never read, since engines stop at N and every build rewrites the mask.
- The Chien search running at half speed: timing only, inside both cycle budgets.
- An engine's divide flag without reset, and its issue without symbols on the first, pinned steps.

At c3d508b the workload run also checks the RS decoder's first-pass time against the specification's cycle table, so the Chien search at half speed and the key equation started on zero syndromes are now caught. The survivors of the default draw in run 07 are, in the general draw, the pin builder granted while engines request, one bit of the mask store's read rotation and engine 0's early mask request, and in the control draw, engine 2's divide flag without reset, engine 0 issuing during the pinned sync-marker steps (five cycles faster, same output), engine 1's mask prefetch and the pin builder's done one cycle early. No bench run has shown any of them at the ports yet, so they stand as the bench's listed weaknesses.
