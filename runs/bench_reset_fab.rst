AHB slave access right after the fabric reset
=============================================

The first whole bench run at the top passed every run but one:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
         fail run/test=reset_fab,seed=9: BENCH FAIL at cycle 1671: AHB read of 0x018 got ERROR

Diagnosis. The bench started a read in the first ``fab_clk`` cycle after ``fab_rst_n`` rose. The slave's reset is synchronised (two flops, since no ASAP7 scan flop has an asynchronous reset), so the slave was still in reset for two more cycles. The first RTL answered such a transfer with a silent OKAY and dropped it, which lets a port take a transfer while the logic behind it is in reset. A slave that held such a transfer with wait states can't tell a real capture from a random power-up state without a flop that the reset doesn't clear.

Fix. The slave answers any transfer whose address phase falls in its reset with a two-cycle ERROR, and the interface now states that it leaves reset two to three ``fab_clk`` cycles after the pin rises. The bench checks an access in that window (ERROR, no effect) and one at the third edge after the rise, which is served.

======================= ===================== ======================
run                     before                after (commit ddf9ec9)
======================= ===================== ======================
``test=reset_fab``      fail at cycle 1671    pass
other 11 top runs       pass                  pass
======================= ===================== ======================
