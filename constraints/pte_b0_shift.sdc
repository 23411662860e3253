set pte_revision b0
set pte_mode shift
source [file join [file dirname [info script]] pte.sdc]
