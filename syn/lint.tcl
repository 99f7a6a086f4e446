# Slang warnings fail the lint unless the source waives them with a diagnostic pragma.
set slang_strict {-Werror}
source [file join [file dirname [info script]] read_rtl.tcl]

check -assert
