Cell count and the verifier count
=================================

The verifier count sets the size of the block, so the first full
synthesis of each RTL state was repeated at every allowed ``VERIFIERS``
value. Synthesis ran at the SS corner with the func constraints and scan
not yet inserted (``make synth``, with ``VERIFIERS`` set on the command
line).

.. list-table:: Synthesized cells
   :header-rows: 1

   * - RTL
     - ``VERIFIERS``
     - Cells
     - Registers
     - Area (um², macros included)
     - Estimated miss at 640 ps
   * - e7b567d
     - 2
     - 123,921
     - 27,948
     - 50,993
     - 613 ps
   * - e7b567d
     - 3
     - 134,991
     - 29,199
     - 52,482
     - 695 ps
   * - e7b567d
     - 4
     - 144,886
     - 30,450
     - 53,955
     - 693 ps
   * - e7b567d
     - 5
     - 155,101
     - 31,693
     - 55,463
     - 619 ps
   * - f59c5e6
     - 2
     - 86,494
     - 18,770
     - 45,791
     - 311 ps
   * - f59c5e6
     - 3
     - 98,431
     - 19,355
     - 47,375
     - 316 ps
   * - f59c5e6
     - 4
     - 108,388
     - 19,940
     - 48,723
     - 353 ps
   * - f59c5e6
     - 5
     - 118,133
     - 20,525
     - 50,147
     - 342 ps

Each verifier costs about 10,000 cells at both states, close to the plan's
13,500. The rest of the block was 103,000 cells at e7b567d against the
plan's 33,500, mostly flops in the window (8,100), the pairing banks
(4,300) and the tracker (3,100). The RTL since then brought it to 66,500.

At f59c5e6 two verifiers give the count nearest the planned 83,000
(86,494, 4% over), and four give 108,388. A whole sign-off run was seen
to fit in memory at 113,000 ASAP7 cells only with four jobs, so the count
at four verifiers leaves little room.

Not checked here: whether two verifiers still hunt fast enough, which the
testbench's rates decide.
