0,/"pattern 1"/s/^\(\s*\)"pattern 1":/\1Breakpoint { }\n&/
