Run 04: unknown matrix tags after reset
=======================================

The four-state reset check (``make xprop``) failed on its first run::

    unknown control output at 19000: 10xxxxx000000000
    XPROP FAIL: 68 cycles with an unknown control output

``mtx_last``, ``mtx_word`` and ``mtx_ctx`` came from registers without a
reset, so they stayed unknown until the first beat even though
``mtx_valid`` was low. A detector that samples them while idle would see X.
The head-of-queue index and the last flag now have a synchronous reset; the
data word still has none.

==========================  =======  =====
Check                       Before   After
==========================  =======  =====
``make xprop`` (RTL)        FAIL     PASS
``make xprop-netlist``      not run  PASS
==========================  =======  =====
