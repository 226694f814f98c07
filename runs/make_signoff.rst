Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit ``ecdef7c``, with an empty
home folder and 8 threads. It built the kit views, synthesized, laid out the
tile to GDS, ran the whole sign-off and then the project's own checks, in
about 53 minutes.

.. code-block:: text

   SIGNOFF PASS vdsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   skew func SS: 18087 sinks, ... skew 24.9 ps (limit 60.0)
   skew func FF: 18087 sinks, ... skew 21.2 ps (limit 60.0)
   slvt: 13013 of 108821 instances are SLVT (12.0%, limit 35.0%)
   SCAN PASS
   xcheck: PASS
   idle-power: cell power 4.711 mW idle, 42.622 mW at full load, ratio 11.1% (limit 15%): PASS

The rebuilt layout gave the figures of full3 exactly, so the ``record``
check, which compares them with ``runs/signoff.csv``, passed. This run signs
off the tile. The estimates named in ``full3.rst`` still apply.
