# Chain 3 of the top one flop shorter than built
/^3 \{6\}scan_in\[3\]/s/ 2122 / 2121 /
