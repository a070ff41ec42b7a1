Lane reset in the ADC window
============================

The lane's sign-off of the release run of commit ``698673e`` failed one item, the input
delay of ``lane_rst_n`` in the functional mode::

    fail input_delay/func: lane_rst_n: [0.1436, 0.4436] ns against the mean clock arrival
    at SS (min at most 0.35, max at least 0.65)

Cause
-----

The constraints time ``lane_rst_n`` in the ADC window against the lane clock at the pin,
350 ps either side of the rising edge, as they time ``adc_data``. The specification's
limits gave that window at the pin (``against = "pin"``) to ``adc_data`` alone, so
sign-off judged ``lane_rst_n`` against the mean clock arrival at the capture flops, which
the early capture branch puts about 206 ps before the pin's edge at SS. The item stood in
``signoff/pending`` as a limit that misstated the requirements.

Fix
---

The specification's limits now give ``lane_rst_n`` the same window at the pin as
``adc_data`` at both levels. The project's own port budgets for ``lane_rst_n``, which
repeated that window, and the pending row were removed (commit ``cfb23e4``). The
constraints already stated the window against the lane clock at the pin, so they did not
change.

========================  ===========================  ===========================
Lane sign-off             Release run, ``698673e``     Layout of ``fa267b5``
========================  ===========================  ===========================
``sdc`` group             21 of 22 items, open         22 of 22 items
verdict                   SIGNOFF OPEN, 25 passed      SIGNOFF PASS, 27 passed
========================  ===========================  ===========================

The second column is the lane's whole sign-off run on the same lane layout with the limits
of commit ``cfb23e4`` (``runs/tr_lane_signoff_3.txt``), which also recorded its figures.
