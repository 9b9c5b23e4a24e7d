Homer-ACQ verification
======================

Reference model
---------------

The reference model ``model/homer_acq_model.py`` computes every result of Homer-ACQ bit
for bit as given in the specification, section Arithmetic. It needs only Python 3 and its
standard library. You can import it in a test, for example ``run_hypothesis`` for the
candidate of four captured windows, ``run`` for a whole run with its best four, or
``metric_word`` for the 128-bit metric store word of two offsets.

The testbench does not call the model. It reads cases that ``model/gen_cases.py`` writes
to ``tests/cases/``, one folder for each case, and ``tests/cases/README`` names what each
case covers. The cases are committed, so you must regenerate them whenever the model or
the generator changes:

.. code-block:: sh

   make cases          # rewrite tests/cases
   make check-cases    # regenerate into build/model/cases and compare

``make check-cases`` fails on any changed, missing or extra file. The whole set is
generated in a few seconds.

Case files
~~~~~~~~~~

Both files of a case are read with ``$readmemh``. Every field is masked to its width, with
no sign extension, and each file begins with a ``//`` comment line.

``case.hex`` holds 1,048 words of 32 bits:

============= ===============================================================
Word          Contents
============= ===============================================================
0             Number of windows N. Hypothesis h uses window h mod N.
1             ``HYP_LAST``
2             ``DISP_START``
3             ``DISP_STEP``
4             ``SETTLE``
5             ``ROTATE``, 1 when frames rotate and 0 when every frame repeats
              the window as written
6             Number of valid candidates, min(4, ``HYP_LAST`` + 1)
7             0
8 + 4h        Candidate of hypothesis h (h = 0 to 255), zero for h above
              ``HYP_LAST``
1032 + 4k     Best candidate k (k = 0 to 3), zero beyond the valid count
============= ===============================================================

A candidate is four words: dispersion ``[15:0]``, timing ``[16:0]``, frequency ``[15:0]``
and metric ``[15:0]``.

``windows.hex`` holds N windows of 256 lines. Each line is one beat of ``smp_data[255:0]``
in 64 hex digits, and beat b of window w is data line 256 w + b.

Driving a case
~~~~~~~~~~~~~~

The testbench acts as the equalizer. After the dispersion transfer of hypothesis h, every
frame whose first beat comes after the transfer carries window h mod N. Frames follow
back to back, with a frame marker every 256 valid beats, unless the test inserts gaps.
Beats without ``smp_valid`` carry random data.

With ``ROTATE`` at 1, frame j after the transfer (j from 0) carries the window turned by
j mod 4 quarter turns, each part pair (I, Q) becoming (-Q, I) per turn, and X and Y are
swapped when j is odd. Neither P nor R changes, so the expected results do not depend on
which frames the design captures. The generator checks this for every window of such a
case and refuses a window that contains -128, because -(-128) does not fit in 8 bits.
