# sign-off's timing table without its reference lines
BEGIN { FS = "\t" }
$1 != "reference"
