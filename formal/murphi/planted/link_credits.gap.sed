s/gap_count := plus(gap_count, header_gap - 1);/gap_count := plus(gap_count, header_gap);/
