core_clk insertion split
========================

The specification shares the 600 ps of ``core_clk`` insertion between the levels. It was
planned as 350 ps from the ``core_clk`` port to the lanes' pins and 250 ps inside a lane.
The project's clock check on the release run of commit ``698673e`` read::

    pass  core_clk to the lane pins: 347.6 ps, at most 350 ps
    pass  core_clk inside a lane: 206.1 ps, at most 250 ps

Cause
-----

The top's tree balances its registers against the lane's clock latency, which the lane's
slow timing view gives as 197 to 227 ps over its slew range. The lane pins are therefore
clocked at the top's register insertion less the lane's, and the top's share is what the
lane leaves. The lane's own tree needs 206 ps at SS, so the planned 250 ps left the lane
44 ps and the top 2.4 ps. The place-and-route tool's flat session read 350.7 ps on the
same layout.

Fix
---

The split is re-derived from the lane's measured tree as 370 ps for the top and 230 ps for
a lane (specification, Clocking; commits ``9a9c12c`` and ``27c6d6d``). The total of 600 ps
and the skew of 100 ps across both levels stay as required. The lane's views did not
change, since the lane was not rebuilt, and they agree with the new share. The top's tree
was not restructured, although the layout of this pass also moved the lane pins 5 ps
earlier.

================================  ==================  ==================  ==============
Figure (SS, late)                 Release run         Layout of           Limit, new
                                  of ``698673e``      ``299729d``
================================  ==================  ==================  ==============
``core_clk`` to the lane pins     347.6 ps            342.4 ps            370 ps
``core_clk`` inside a lane        206.1 ps            206.1 ps            230 ps
``core_clk`` insertion            553.7 ps            553.3 ps            600 ps
``core_clk`` skew, both levels    35.2 ps             32.8 ps             100 ps
================================  ==================  ==================  ==============

The figures of ``299729d`` come from ``make checks`` on that layout in the build of its
record run. The margins are now 27.6 ps at the top and 23.9 ps in the lane.
