# the SPEF name of one instance (variable instance), read from the name map;
# loaded ahead of the bad-input scripts that edit its nets

BEGIN {
  count = split(instance, parts, "/")
  escaped = parts[1]
  for (index_part = 2; index_part <= count; index_part++) {
    escaped = escaped "\\/" parts[index_part]
  }
  reference = escaped
  found = 0
}

$1 ~ /^\*[0-9]+$/ && $2 == escaped && !in_net {
  reference = $1
}
