=====================================================
r17: release run in two sign-off lines, out of memory
=====================================================

A clean worktree of commit 95d8607 with an empty build/ ran ``make signoff THREADS=14 SIGNOFF_ARGS=--record``. That
commit ran the sign-off in two lines side by side at 4 threads each, zfeq_core, zfeq_core_eco1 and zfeq_eco1 in the
first, zfeq_core_eco2, zfeq_eco2 and zfeq in the second, with the own checks beside them at 5 threads. The run was
stopped after 45 minutes, and none of its results is used.

Before it, a dry run (``make -n signoff``) in the working build started the recipe, since its line names ``$(MAKE)``,
and ran sign-off runs there for 20 minutes until it was stopped; nothing of it is used either.

What happened
=============

The layouts and views of the three releases were rebuilt in 16 minutes (16:45 to 17:01). The machine's memory, read
once a minute, then went from 1.1 GB in use to 46.7 GB at 17:14, with the two zfeq_core runs in their electrical,
timing and DRC items and the own checks' power-up simulations beside them. The kernel's log names what it killed:

.. list-table::
   :header-rows: 1

   * - Time
     - Process
     - Resident
   * - 17:14:29
     - main process of zfeq_core_eco2's sign-off run (after its slack item, 647 s)
     - 13.4 GB
   * - 17:22:10
     - main process of zfeq_core's sign-off run (after its constrained item, 1,084 s)
     - 12.8 GB
   * - 17:22:46, 17:24:56
     - two DRC decks (klayout) left running by the killed runs
     - 5.5 GB, 5.6 GB
   * - 17:26:20
     - main process of zfeq_core_eco1's sign-off run (174 s in)
     - 6.3 GB

At the first kill, the two main processes held 25.6 GB, ten DRC decks 15.2 GB, magic 2.0 GB and the power-up
simulations 4.0 GB. zfeq_eco2's and zfeq_eco1's runs then started and reported an LVS error, since their zfeq_core had
not been signed off (``inside/zfeq_core: nothing shows that this macro is clean``); their other items passed, frozen and
electrical as listed in signoff/pending.

Cause and change
================

A zfeq_core sign-off run's main process holds about 13 GB for most of the run, and each of its DRC decks 2 to 5.6 GB,
so two of them at once with the checks beside them do not fit the machine's 47 GB. r13's Makefile (5d8afd5) had run
the sign-off one configuration at a time, at 9 threads, with the checks beside at 5. Since b6d347d, ``make signoff``
runs the six configurations one after the other at 6 threads, release 1.3 first and each top after its zfeq_core, with
the own checks beside at 5 threads. That bounds the sign-off at about 13 GB plus six decks.
