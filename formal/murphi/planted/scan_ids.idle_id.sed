s/    gap(n, true, f.id);/    gap(n, false, f.id);/
