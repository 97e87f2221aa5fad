/commit_marker(f.seq);/,/commit_pending := true;/s/expected := f.seq;/expected := plus(f.seq, 1);/
