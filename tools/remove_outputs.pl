#!/usr/bin/env perl
# ===========================================================================
# remove_outputs.pl : drops output ports from a netlist's top module
# ===========================================================================

use strict;
use warnings;

my ($top, @ports) = @ARGV;
local $/;
my $text = <STDIN>;

foreach my $port (@ports) {
    $text =~ s{(\bmodule\s+\Q$top\E\s*\()([^;]*?)(\)\s*;)}{
        my ($head, $list, $tail) = ($1, $2, $3);
        $list =~ s{\s*\b\Q$port\E\b\s*,?}{};
        $list =~ s{,\s*$}{};
        "$head$list$tail";
    }se;
    $text =~ s{\boutput(\s+\[[^\]]*\])?\s+\Q$port\E\s*;}{wire$1 $port;};
}

print $text;
