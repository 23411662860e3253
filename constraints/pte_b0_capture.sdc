set pte_revision b0
set pte_mode capture
source [file join [file dirname [info script]] pte.sdc]
