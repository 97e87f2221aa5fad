# the cover goes too, because the bug leaves it unhit and that would stop the check first
s/    gap(n, true, f.id);/    gap(n, false, f.id);/
/cover "lost scan commands found by an idle frame"/d
