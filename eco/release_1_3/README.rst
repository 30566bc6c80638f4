Release 1.3's functional ECO
============================

These are the patches, the start sums and the sign-off configuration of the
block-last ECO that release 1.3 made on release 1.2's routed top. The change
has been in the RTL since release 1.4, so nothing here is built, run or
checked from this checkout, in CI or in a release. They run at commit
``9e66eae``, where they stand in ``eco/`` and ``signoff/``: check that commit
out and follow its README (``make eco-final eco-equiv eco-checks`` and the
sign-off of ``signoff/sajama_fsc_eco.toml``).
