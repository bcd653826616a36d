Asynchronous rate select gating the link outputs
================================================

The first placement of the integrated RTL forced ``lnk_rdy_req`` and ``lnk_tx_credit`` to 0 with
``lnk_rate_busy``, a combinational function of the asynchronous ``lnk_rate_sel``, as a second review case
proposed. The path from ``lnk_rate_sel`` to those outputs carries the crossing bound of one core period and the
outputs' 40% budget outside, so it can never close.

.. code-block:: text

   mode func32 stage 3_5_place_detail
   wns_ps -1205.4
   -1205.4 7 path_delay lnk_rate_sel lnk_tx_credit[6]
   mode func64 stage 3_5_place_detail
   wns_ps -98.8
   -98.8 5 path_delay lnk_rate_sel lnk_tx_credit[6]

The gating was removed. The port instead makes no transfer while ``lnk_rate_busy`` is 1, which the interface page
states, and ``lnk_rate_busy`` itself became the exclusive OR of the pin and the link domain's synchronized copy of
the rate, so that it falls only once the decoder has seen the new rate. The next placement met timing in every
mode.

============ ============== ==============
Mode         WNS before     WNS after
============ ============== ==============
func64       -98.8 ps       0 ps
func32       -1,205.4 ps    0 ps
============ ============== ==============
