Metal revision 1
================

``rtl.patch`` adds ``CONTROL`` with ``CANCEL_OFF`` and the metal revision in ``PARAMETERS`` to either revision's RTL.
``make REVISION=mr1 sources`` applies it to a copy of the base under ``build/mr1/src/``, and
``make REVISION=edch_mr1 sources`` applies it after the final drop's own patches under ``build/edch_mr1/src/``, so
``rtl/`` and ``tb/`` stay as released.

``tb.patch`` does the same for ``tb/``. The bench then expects ``PARAMETERS`` bits 15 to 13 to read 1, holds larger
cases and can require two runs of cleaned samples to have left the same way. The testbench notes
(``tests/README.rst``) list metal revision 1's cases and runs, which ``design.json`` and ``design_edch.json`` name.

Both patches are written with one line of context (``diff -U1``), so that each applies without fuzz to the released
sources and to the final drop's patched ones. To change one, edit the copy under ``build/mr1/src/``, write the patch
again against a clean copy of ``rtl/`` or ``tb/`` with the paths cut to ``a/...`` and ``b/...``, and check that
``make REVISION=mr1 sources`` and ``make REVISION=edch_mr1 sources`` both apply it with ``patch -F0``.
