# One drop figure of u_bank0 in the integration notes raised to 9.99%
s/^\(u_bank0 .*[^0-9]\)[0-9]\.[0-9][0-9]%$/\19.99%/
