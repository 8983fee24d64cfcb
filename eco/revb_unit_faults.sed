# Faults that the word register's unit testbench must catch, one sed expression a line
s/(sum\[axis\]\[LOW\] || /(1'b1 || /
s/(sum\[axis\]\[LOW\] || /(1'b0 || /
s/(sum\[axis\]\[LOW-2:0\] != '0)/(sum[axis][LOW-2:1] != '0)/
s/(sum\[axis\]\[LOW-2:0\] != '0)/(sum[axis][LOW-3:0] != '0)/
s/assign up = round \&\&/assign up = 1'b1 \&\&/
s/assign below_carry = up \&\& /assign below_carry = round \&\& /
s/assign clamp_high = round \&\&/assign clamp_high = 1'b0 \&\&/
s/assign clamp_low = round \&\&/assign clamp_low = 1'b1 \&\&/
s/ || (edge_ones \&\& below_carry)//
s/assign clamp_low = round \&\& (carry ? under\[1\] : under\[0\]);/assign clamp_low = round \&\& under[0];/
s/assign under\[c\] = upper\[c\]\[UPPER_W-1\] \&\& /assign under[c] = /
s/assign above = carry || below_carry ? /assign above = carry ? /
s/ ^ generate_below;/;/
s/UPPER_W'(generate_below)/UPPER_W'(1'b0)/
s/assign addend\[0\] = ~term_re;/assign addend[0] = term_re;/
s/if (high) begin/if (!high) begin/
s/assign sample = {cut\[1\], cut\[0\]};/assign sample = {cut[0], cut[1]};/
s/assign ones\[i+2\] = ones\[i\] \&\& (sum\[axis\]\[LOW+i\] \&\& /assign ones[i+2] = ones[i] \&\& (/
s/assign ones\[i+1\] = ones\[i\] \&\& sum\[axis\]\[LOW+i\];/assign ones[i+1] = sum[axis][LOW+i];/
